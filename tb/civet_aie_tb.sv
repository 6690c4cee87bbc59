// CIVET-AIE top-level testbench, checked against civet_model_pkg
`timescale 1ns/1fs

module civet_aie_tb;
  import civet_pkg::*;
  import civet_model_pkg::*;

  // Loops carry unroll_disable, and tiles and settings stay in module arrays that tasks reach by index.
  // Each copy of a whole tile or settings record is otherwise expanded element by element into every
  // inlined call, and the C++ grows to several hundred MB.

  // Register map
  localparam int TOP = 0;
  localparam int CONTOUR = 5;
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h001;
  localparam int SITES = 'h002;
  localparam int ERRORS = 'h003;
  localparam int ID = 'h004;
  localparam int WEIGHT = 'h000;
  localparam int SHIFT = 'h001;
  localparam int CONV_STATUS = 'h002;
  localparam int KERNEL = 'h100;
  localparam int TILE_STORE = 'h800;
  localparam int THRESHOLD = 'h000;
  localparam int WINDOW = 'h001;
  localparam int EPE_LIMIT = 'h002;
  localparam int CONTOUR_STATUS = 'h003;
  localparam int IMAGE_STORE = 'h800;
  localparam logic [31:0] IDENTITY = 32'hC1AE_0000 | 32'(P);

  // First beat to record, 22,000 cycles at P = 4
  localparam int SITE_CYCLE_LIMIT = 88000 / P;

  logic clk = 0;
  logic strm_clk = 0;
  logic rst_n = 0;
  logic strm_rst_n = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic [63:0] ref_tdata;
  logic ref_tvalid;
  logic ref_tlast;
  logic [15:0] ref_tuser;
  logic ref_tready;
  logic [63:0] cap_tdata;
  logic cap_tvalid;
  logic cap_tlast;
  logic [15:0] cap_tuser;
  logic cap_tready;

  logic [63:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tready = 0;

  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [511:0] strm_in_data = '0;
  logic strm_in_valid = 0;
  logic [511:0] strm_out_data;
  logic strm_out_valid;

  civet_aie dut (.*);

  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (test %s, %0.3f ns, clk cycle %0d)", message, test_name, $realtime, cycle);
    $finish;
  endtask

  // Clocks
  initial begin
    real period_ns;
    int period_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0) clk = 1;
      #((period_ps - period_ps / 2) / 1000.0) clk = 0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #0.5 strm_clk = 1;
      #0.5 strm_clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog, %0d records still expected", expected_records.size()));
    end
  end

  // Core reset as the block sees it, two clk edges after the pin both ways
  logic core_sync1 = 1;
  logic core_sync2 = 1;
  logic core_in_reset;
  bit protocol_checks = 0;
  bit reset_seen = 0;
  int queued_at_reset [2];

  assign core_in_reset = !core_sync2;

  always @(posedge clk) begin
    if (core_in_reset && (ref_tready || cap_tready || rec_tvalid || reg_ack)) begin
      fail($sformatf("handshake output high in core reset: ref_tready %b cap_tready %b rec_tvalid %b reg_ack %b",
                     ref_tready, cap_tready, rec_tvalid, reg_ack));
    end
    if (core_in_reset) begin
      if (!reset_seen) begin
        queued_at_reset = '{tile_beats[0].size(), tile_beats[1].size()};
      end
      reset_seen = 1;
      expected_records.delete();
      expected_sites.delete();
      first_beat_cycle.delete();
    end else begin
      reset_seen = 0;
    end
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  // Tile sources, 0 reference and 1 captured
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
    logic last;
    logic first;
    logic closes_clean;
    logic [15:0] site;
  } beat_t;

  beat_t tile_beats [2][$];
  logic [1:0] tile_valid = '0;
  logic [63:0] tile_data [2];
  logic [1:0] tile_last;
  logic [15:0] tile_user [2];
  logic [1:0] tile_ready;
  int gap_percent [2] = '{0, 0};
  longint tile_transfers [2] = '{0, 0};
  int site_beats [2][int];
  bit measure_latency = 0;
  longint first_beat_cycle [$];
  longint site_first_beat [int];
  bit full_rate = 0;
  longint stall_cycles [2] = '{0, 0};
  bit log_transfers = 0;
  longint transfer_cycle [2][$];
  longint transfer_stalls [2][$];

  assign ref_tvalid = tile_valid[0];
  assign ref_tdata = tile_data[0];
  assign ref_tlast = tile_last[0];
  assign ref_tuser = tile_user[0];
  assign cap_tvalid = tile_valid[1];
  assign cap_tdata = tile_data[1];
  assign cap_tlast = tile_last[1];
  assign cap_tuser = tile_user[1];
  assign tile_ready = {cap_tready, ref_tready};

  for (genvar source = 0; source < 2; source++) begin : tile_source
    bit low_ready_due = 0;
    longint frame_start = 0;

    always @(posedge clk) begin
      if (low_ready_due && tile_ready[source]) begin
        fail($sformatf("input %0d kept tready high in the cycle after a frame closed", source));
      end
      low_ready_due = 0;
      if (tile_valid[source] && !tile_ready[source]) begin
        stall_cycles[source]++;
      end
      if (tile_valid[source] && tile_ready[source]) begin
        beat_t beat;
        beat = tile_beats[source].pop_front();
        tile_transfers[source]++;
        site_beats[source][beat.site]++;
        low_ready_due = beat.closes_clean;
        if (source == 0 && beat.first && measure_latency) begin
          first_beat_cycle.push_back(cycle);
          site_first_beat[beat.site] = cycle;
        end
        if (log_transfers) begin
          transfer_cycle[source].push_back(cycle);
          transfer_stalls[source].push_back(stall_cycles[source]);
        end

        // Once its first beat is taken, a clean frame sent at full rate goes in without a stall
        if (beat.first) begin
          frame_start = cycle;
        end
        if (full_rate && beat.closes_clean && cycle - frame_start != 199) begin
          fail($sformatf("input %0d took the 200 beats of site %0d in %0d cycles at full rate, not 200", source,
                         beat.site, cycle - frame_start + 1));
        end
        tile_valid[source] <= 0;
      end
    end

    // Idle cycles carry random data, so that nothing is taken without tvalid
    always @(negedge clk) begin
      if (!tile_valid[source]) begin
        if (tile_beats[source].size() > 0 && $urandom_range(99) >= gap_percent[source]) begin
          tile_valid[source] = 1;
          tile_data[source] = tile_beats[source][0].data;
          tile_last[source] = tile_beats[source][0].last;
          tile_user[source] = tile_beats[source][0].user;
        end else begin
          tile_data[source] = {$urandom, $urandom};
          tile_last[source] = 1'($urandom);
          tile_user[source] = 16'($urandom);
        end
      end
    end
  end

  // Record sink
  logic [63:0] expected_records [$];
  int expected_sites [$];
  int records_total = 0;
  int rec_ready_percent = 100;
  bit rec_hold_low = 0;
  int max_site_cycles = 0;
  bit rec_waiting = 0;
  logic [63:0] rec_waiting_data;

  always @(negedge clk) begin
    rec_tready = protocol_checks && !rec_hold_low && ($urandom_range(99) < rec_ready_percent);
  end

  function automatic string fields(input logic [63:0] record);
    /* verilator no_inline_task */
    return $sformatf("tag %04h prints %0d fails %0d frame %0d mismatch %0d epe %0d orientation %0d line %0d position %0d missing %0d extra %0d",
                     record[15:0], record[16], record[17], record[18], record[19], $signed(record[26:20]), record[27],
                     record[32:28], record[43:33], record[53:44], record[63:54]);
  endfunction

  task automatic take_record(input logic [63:0] record);
    logic [63:0] expected;
    int site;
    if (expected_records.size() == 0) begin
      fail($sformatf("unexpected record: %s", fields(record)));
    end
    expected = expected_records.pop_front();
    site = expected_sites.pop_front();
    if (record !== expected) begin
      fail($sformatf("record of site %0d differs\n  got      %s\n  expected %s", site, fields(record), fields(expected)));
    end
    records_total++;
    if (measure_latency) begin
      longint latency;
      latency = cycle - first_beat_cycle.pop_front();
      if (latency > max_site_cycles) begin
        max_site_cycles = int'(latency);
      end
      $display("site %0d: %0d cycles from first beat to record", site, latency);
    end
    $display("record %0d, site %0d, cycle %0d: %s", records_total, site, cycle, fields(record));
  endtask

  bit records_barred = 0;

  always @(posedge clk) begin
    if (records_barred && rec_tvalid) begin
      fail($sformatf("record offered while hold was set and no site was due: %s", fields(rec_tdata)));
    end
    if (protocol_checks && rec_waiting && !core_in_reset && (!rec_tvalid || rec_tdata !== rec_waiting_data)) begin
      fail("rec_tvalid fell or rec_tdata changed before the record was taken");
    end
    rec_waiting = rec_tvalid && !rec_tready;
    rec_waiting_data = rec_tdata;
    if (rec_tvalid && rec_tready) begin
      take_record(rec_tdata);
    end
  end

  // Register port host
  bit reg_busy = 0;
  bit reg_ack_before = 0;
  logic [31:0] reg_rdata_before;
  bit idle_known = 0;

  always @(posedge clk) begin
    if (protocol_checks && reg_ack && !reg_busy) begin
      fail("reg_ack high without a request");
    end
    if (protocol_checks && reg_ack && reg_ack_before && reg_rdata !== reg_rdata_before) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_before = reg_ack;
    reg_rdata_before = reg_rdata;
  end

  function automatic logic [15:0] address_of(input int unit, input int offset);
    /* verilator no_inline_task */
    return {4'(unit), 12'(offset)};
  endfunction

  task automatic reg_start(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_busy = 1;
    @(negedge clk);
    reg_req = 1;
  endtask

  task automatic reg_finish(input bit write, output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 400) fail($sformatf("no reg_ack for address %04h", reg_addr));
    end while (!reg_ack);
    read_data = reg_rdata;
    @(negedge clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 400) fail($sformatf("reg_ack stayed high for address %04h", reg_addr));
    end while (reg_ack);
    reg_busy = 0;
    @(negedge clk);
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    if (write && read_data !== 0) begin
      fail($sformatf("reg_rdata %08h after a write, not 0", read_data));
    end
  endtask

  // Host on its own clock of 1.283427 ns, whose first common multiple with clk's 0.943 ns lies 1.2 ms out,
  // so requests meet every phase of clk. The half periods need the femtosecond precision of this file's
  // timescale. The host sees reg_ack through two flops of its own.
  logic host_clk = 0;
  bit host_async = 0;
  logic [1:0] host_ack_sync = '0;

  initial begin
    wait (host_async);
    #0.217;
    forever begin
      #0.641713 host_clk = 1;
      #0.641714 host_clk = 0;
    end
  end

  always @(posedge host_clk) begin
    host_ack_sync <= {host_ack_sync[0], reg_ack};
  end

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited;
    @(posedge host_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_busy = 1;
    @(posedge host_clk);
    reg_req = 1;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
      if (waited > 400) fail($sformatf("no reg_ack for address %04h seen by the host", address));
    end while (!host_ack_sync[1]);
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
      if (waited > 400) fail($sformatf("reg_ack for address %04h stayed high for the host", address));
    end while (host_ack_sync[1]);
    reg_busy = 0;
    @(posedge host_clk);
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    if (write && read_data !== 0) begin
      fail($sformatf("reg_rdata %08h after a write, not 0", read_data));
    end
  endtask

  // Ordinary accesses go through one process, which keeps the inlined code of the many call sites small
  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  access_t access_queue [$];
  logic [31:0] access_results [$];
  int accesses_asked = 0;
  int accesses_done = 0;

  initial begin
    forever begin
      access_t access;
      logic [31:0] read_data;
      /* verilator unroll_disable */
      while (access_queue.size() == 0) begin
        @(negedge clk);
      end
      access = access_queue.pop_front();
      if (host_async) begin
        host_access(access.write, access.address, access.data, read_data);
      end else begin
        reg_start(access.write, access.address, access.data);
        reg_finish(access.write, read_data);
      end
      access_results.push_back(read_data);
      accesses_done++;
    end
  end

  task automatic reg_access(input bit write, input int unit, input int offset, input logic [31:0] data,
                            output logic [31:0] read_data);
    int ticket;
    ticket = accesses_asked++;
    access_queue.push_back({write, address_of(unit, offset), data});
    /* verilator unroll_disable */
    while (accesses_done <= ticket) begin
      @(negedge clk);
    end
    read_data = access_results.pop_front();
  endtask

  task automatic reg_write(input int unit, input int offset, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, unit, offset, data, ignored);
  endtask

  task automatic reg_read(input int unit, input int offset, output logic [31:0] data);
    reg_access(0, unit, offset, $urandom, data);
  endtask

  task automatic reg_expect(input int unit, input int offset, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(unit, offset, data);
    if (data !== expected) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address_of(unit, offset), data, expected));
    end
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      reg_read(TOP, STATUS, status);
      if (status[0]) break;
      repeat (100) @(posedge clk);
      waited += 100;
      if (waited > limit) fail("STATUS idle never came");
    end
  endtask

  // STATUS refused set by a refused request, then cleared
  task automatic clear_refused(input string what);
    logic [31:0] status;
    reg_read(TOP, STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS %08h after %s, refused not set", status, what));
    reg_write(TOP, STATUS, 32'h2);
    reg_read(TOP, STATUS, status);
    if (status[31:1] !== 0) fail($sformatf("STATUS %08h after clearing refused (%s)", status, what));
  endtask

  task automatic expect_refused(input string what);
    reg_expect(TOP, STATUS, 32'h2 | 32'(idle_known), $sformatf("STATUS after %s", what));
    reg_write(TOP, STATUS, 32'h2);
    reg_expect(TOP, STATUS, 32'(idle_known), $sformatf("STATUS after clearing refused (%s)", what));
  endtask

  // Acquisition stream: the driver, and a model of the two stages that the outputs must follow
  int strm_valid_percent = 60;
  int strm_reset_request = 0;
  int strm_reset_left = 8;
  int strm_quiet = 0;
  bit strm_force_valid = 0;
  bit strm_checks = 0;
  longint strm_words = 0;
  int strm_late_percent = 50;
  int strm_releases = 0;
  int strm_late_releases = 0;
  int strm_edges_after_release = 100;
  bit strm_live = 0;

  // A late release reaches the pin 0.6 ns after the falling edge at which the front end lets go, just past
  // the next rising edge, as the pin's maximum delay of one period allows. The synchronizer then misses
  // that edge and the stream reset ends an edge later.
  always @(negedge strm_clk) begin
    if (strm_reset_left > 0) begin
      strm_reset_left--;
      if (strm_reset_left == 0) begin
        if ($urandom_range(99) < strm_late_percent) begin
          fork
            #0.6 strm_rst_n = 1;
          join_none
          strm_late_releases++;
        end else begin
          strm_rst_n = 1;
        end
        strm_releases++;
        strm_edges_after_release = 0;
        strm_quiet = 4;
        strm_force_valid = 1;
      end
    end else if (strm_reset_request > 0) begin
      strm_rst_n = 0;
      strm_reset_left = strm_reset_request;
      strm_reset_request = 0;
      strm_quiet = 0;
      strm_force_valid = 0;
      strm_live = 0;
    end

    // Valid stays low at the four edges after a release, and the fifth edge takes a word
    if (strm_quiet > 0) begin
      strm_in_valid = 0;
      strm_quiet--;
    end else if (strm_force_valid) begin
      strm_in_valid = 1;
      strm_force_valid = 0;
      strm_checks = 1;
      strm_live = 1;
    end else begin
      strm_in_valid = $urandom_range(99) < strm_valid_percent;
    end
    /* verilator unroll_disable */
    for (int word = 0; word < 16; word++) begin
      strm_in_data[32 * word +: 32] = $urandom;
    end
  end

  // Release rule of the front end
  always @(posedge strm_clk) begin
    if (strm_edges_after_release < 100) begin
      strm_edges_after_release++;
    end
    assert (!(strm_edges_after_release <= 4 && strm_in_valid))
    else fail($sformatf("strm_in_valid high at edge %0d after the release of strm_rst_n", strm_edges_after_release));
  end

  // Every word that the front end sends once a release has passed must come out, whichever edge the
  // synchronizer caught
  logic sent1_valid = 0;
  logic sent2_valid = 0;
  logic [511:0] sent1_data;
  logic [511:0] sent2_data;

  always @(posedge strm_clk) begin
    if (sent2_valid && (strm_out_valid !== 1'b1 || strm_out_data !== sent2_data)) begin
      fail($sformatf("a word sent after release %0d did not come out", strm_releases));
    end
    sent2_valid <= sent1_valid;
    sent2_data <= sent1_data;
    sent1_valid <= strm_live && strm_in_valid;
    sent1_data <= strm_in_data;
  end

  logic strm_sync1 = 0;
  logic strm_sync2 = 0;
  logic stage1_valid = 0;
  logic stage2_valid = 0;
  logic [511:0] stage1_data;
  logic [511:0] stage2_data;

  always @(posedge strm_clk) begin
    if (strm_checks) begin
      if (strm_out_valid !== (stage2_valid && strm_sync2)) begin
        fail($sformatf("strm_out_valid %b, expected %b", strm_out_valid, stage2_valid && strm_sync2));
      end
      if (stage2_valid && strm_sync2) begin
        strm_words++;
        if (strm_out_data !== stage2_data) fail("strm_out_data is not the word sampled two edges earlier");
      end
    end
    stage2_valid <= strm_sync2 ? stage1_valid : 1'b0;
    stage2_data <= stage1_data;
    stage1_valid <= strm_sync2 ? strm_in_valid : 1'b0;
    stage1_data <= strm_in_data;
    strm_sync1 <= strm_rst_n;
    strm_sync2 <= strm_sync1;
  end

  // Tiles, 0 reference and 1 captured, and settings, each by slot
  tile_t tiles [2][8];
  settings_t setups [4];
  int site_count = 0;
  logic [15:0] tag_base;

  // Tags go up by one from site to site and wrap at 2^16
  function automatic logic [15:0] tag_of(input int site);
    return tag_base + 16'(site);
  endfunction

  function automatic logic [63:0] beat_word(input tile_t tile, input int beat);
    /* verilator no_inline_task */
    logic [63:0] word;
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++) begin
      word[8 * b +: 8] = tile[beat / 5][8 * (beat % 5) + b];
    end
    return word;
  endfunction

  task automatic random_tile(input int plane, input int slot);
    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 40; x++) begin
        tiles[plane][slot][y][x] = 8'($urandom);
      end
    end
  endtask

  task automatic fill_tile(input int plane, input int slot, input logic [7:0] value);
    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 40; x++) begin
        tiles[plane][slot][y][x] = value;
      end
    end
  endtask

  // Mask-like reference tile, a dark background with a few bright rectangles, and a captured tile that is
  // the reference with noise and one defect
  task automatic feature_site(input int slot);
    int shapes, kind, left, top;
    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 40; x++) begin
        tiles[0][slot][y][x] = 8'(20 + $urandom_range(12));
      end
    end
    shapes = 3 + $urandom_range(3);
    /* verilator unroll_disable */
    for (int k = 0; k < shapes; k++) begin
      int width, height, level;
      left = $urandom_range(34);
      top = $urandom_range(34);
      width = 3 + $urandom_range(12);
      height = 3 + $urandom_range(12);
      level = 170 + $urandom_range(50);
      /* verilator unroll_disable */
      for (int y = top; y < top + height && y < 40; y++) begin
        /* verilator unroll_disable */
        for (int x = left; x < left + width && x < 40; x++) begin
          tiles[0][slot][y][x] = 8'(level + $urandom_range(8));
        end
      end
    end

    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 40; x++) begin
        int value;
        value = int'(tiles[0][slot][y][x]) + $urandom_range(8) - 4;
        tiles[1][slot][y][x] = 8'((value < 0) ? 0 : (value > 255) ? 255 : value);
      end
    end
    kind = $urandom_range(2);
    left = 4 + $urandom_range(28);
    top = 4 + $urandom_range(28);
    /* verilator unroll_disable */
    for (int y = top; y < top + 10 && y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = left; x < left + 8 && x < 40; x++) begin
        case (kind)
          0: if (y < top + 3 && x < left + 3) tiles[1][slot][y][x] = 8'd210;
          1: if (y < top + 2 && x < left + 4) tiles[1][slot][y][x] = 8'd25;
          default: tiles[1][slot][y][x] = tiles[0][slot][y][x - 1];
        endcase
      end
    end
  endtask

  function automatic void zero_kernel(output kernel_t kernel);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int t = 0; t < 81; t++) begin
      kernel[t] = '0;
    end
  endfunction

  function automatic void random_kernel(output kernel_t kernel, input int magnitude);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int t = 0; t < 81; t++) begin
      kernel[t][15:0] = 16'($urandom_range(2 * magnitude) - magnitude);
      kernel[t][31:16] = 16'($urandom_range(2 * magnitude) - magnitude);
    end
  endfunction

  // Working kernels: a blur that carries most of the intensity, two that respond to edges and a random one.
  // Over feature tiles the bright level is near 42,000 and the dark level near 700, so T = 14,000 puts the
  // contour close to the drawn shape edges.
  function automatic void standard_settings(output settings_t settings);
    /* verilator no_inline_task */
    int blur [9] = '{1, 3, 6, 10, 12, 10, 6, 3, 1};
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 9; j++) begin
        settings.kernel[0][9 * i + j] = {16'd0, 16'(blur[i] * blur[j])};
        settings.kernel[1][9 * i + j] = {16'((j - 4) * blur[i] * 4), 16'(blur[i] * blur[j] / 2)};
        settings.kernel[3][9 * i + j] = {16'(blur[i] * blur[j] / 4), 16'((i - 4) * blur[j] * 4)};
      end
    end
    random_kernel(settings.kernel[2], 20);
    settings.weight = '{16'd8, 16'd4, 16'd4, 16'd4};
    settings.shift = '{5'd5, 5'd5, 5'd2, 5'd5};
    settings.threshold = 16'd14000;
    settings.window = 6'd16;
    settings.epe_limit = 6'd8;
  endfunction

  // One tap of 16 in u_conv0 with s = 0 and w = 256 gives I = p * p exactly; the other three weigh 0
  function automatic void square_settings(output settings_t settings, input int tap);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int p = 1; p < 4; p++) begin
      random_kernel(settings.kernel[p], 1000);
      settings.weight[p] = 16'd0;
      settings.shift[p] = 5'($urandom);
    end
    zero_kernel(settings.kernel[0]);
    settings.kernel[0][tap] = 32'd16;
    settings.weight[0] = 16'd256;
    settings.shift[0] = 5'd0;
    settings.threshold = 16'd2000;
    settings.window = 6'd4;
    settings.epe_limit = 6'd3;
  endfunction

  // The model's record, called from this one place: model_record is inlined, and each inlined call would
  // copy both tiles and the settings element by element
  function automatic logic [63:0] site_record(input tile_t reference, input tile_t captured, input settings_t settings,
                                              input logic [15:0] tag, input logic [1:0] site_err = 2'b00);
    /* verilator no_inline_task */
    return model_record(reference, captured, settings, tag, site_err);
  endfunction

  // Sites
  // Beats first to stop - 1 of a frame
  task automatic push_beats(input int source, input int plane, input int slot, input logic [15:0] tag, input int first,
                            input int stop, input int last_at, input bit clean, input int site);
    beat_t beat;
    /* verilator unroll_disable */
    for (int n = first; n < stop; n++) begin
      beat.data = (n < 200) ? beat_word(tiles[plane][slot], n) : {$urandom, $urandom};
      beat.user = tag;
      beat.last = (n == last_at);
      beat.first = (n == 0);
      beat.closes_clean = clean && n == 199;
      beat.site = 16'(site);
      tile_beats[source].push_back(beat);
    end
  endtask

  task automatic push_frame(input int source, input int plane, input int slot, input logic [15:0] tag, input int beats,
                            input int last_at, input bit clean, input int site);
    push_beats(source, plane, slot, tag, 0, beats, last_at, clean, site);
  endtask

  task automatic expect_record(input logic [63:0] record, input int site);
    expected_records.push_back(record);
    expected_sites.push_back(site);
  endtask

  // Error record from the model, which must also hold only the tag and the two flags
  task automatic expect_error(input logic [15:0] tag, input bit frame_error, input bit mismatch, input int site);
    logic [63:0] record;
    record = site_record(tiles[0][7], tiles[1][7], setups[0], tag, {mismatch, frame_error});
    if (record !== {44'd0, mismatch, frame_error, 2'b00, tag}) begin
      fail($sformatf("model gives the error record %s", fields(record)));
    end
    expect_record(record, site);
  endtask

  // A clean site from a slot's tiles, with its model record
  task automatic send_clean(input int slot, input int setup, output int site);
    logic [15:0] tag;
    site = site_count++;
    tag = tag_of(site);
    expect_record(site_record(tiles[0][slot], tiles[1][slot], setups[setup], tag), site);
    push_frame(0, 0, slot, tag, 200, 199, 1, site);
    push_frame(1, 1, slot, tag, 200, 199, 1, site);
  endtask

  // A clean site whose record is also worked out by hand, which the model must give too. Both tiles are
  // taken from the reference plane.
  task automatic send_worked(input int reference, input int captured, input int setup, input logic [63:0] worked,
                             output int site);
    logic [15:0] tag;
    logic [63:0] record;
    site = site_count++;
    tag = tag_of(site);
    record = site_record(tiles[0][reference], tiles[0][captured], setups[setup], tag);
    if (record !== {worked[63:16], tag}) begin
      fail($sformatf("model and worked case differ for site %0d\n  model  %s\n  worked %s", site, fields(record),
                     fields({worked[63:16], tag})));
    end
    expect_record(record, site);
    push_frame(0, 0, reference, tag, 200, 199, 1, site);
    push_frame(1, 0, captured, tag, 200, 199, 1, site);
  endtask

  // Frames of random tiles with no record expected: beats and tlast position on each input
  task automatic send_frames(input int ref_beats, input int ref_last, input int cap_beats, input int cap_last,
                             output int site);
    random_tile(0, 7);
    random_tile(1, 7);
    site = site_count++;
    push_frame(0, 0, 7, tag_of(site), ref_beats, ref_last, 0, site);
    push_frame(1, 1, 7, tag_of(site), cap_beats, cap_last, 0, site);
  endtask

  // A site with a frame error
  task automatic send_error(input int ref_beats, input int ref_last, input int cap_beats, input int cap_last);
    int site;
    send_frames(ref_beats, ref_last, cap_beats, cap_last, site);
    expect_error(tag_of(site), 1, 0, site);
  endtask

  // A site whose frame comes on one input only. The next site's first beat on the other input is newer, so
  // this input drops the frame and the record is a tag mismatch with this site's tag. Some site must follow.
  task automatic send_skipped(input int source, input int beats, input int last_at);
    int site;
    random_tile(source, 7);
    site = site_count++;
    expect_error(tag_of(site), 0, 1, site);
    push_frame(source, source, 7, tag_of(site), beats, last_at, 0, site);
  endtask

  task automatic wait_records(input int limit);
    int waited;
    waited = 0;
    /* verilator unroll_disable */
    while (expected_records.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d records still missing after %0d cycles, next is site %0d", expected_records.size(), limit,
                       expected_sites[0]));
      end
    end
  endtask

  task automatic wait_beats(input int source, input int site, input int beats, input int limit);
    int waited;
    waited = 0;
    /* verilator unroll_disable */
    while (!site_beats[source].exists(site) || site_beats[source][site] < beats) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("site %0d: beat %0d not taken on input %0d", site, beats, source));
    end
  endtask

  // Drops with both inputs always valid

  // Stall cycles of an input between two of its logged transfers
  task automatic check_drop_stalls(input int source, input int from, input int to, input string what);
    longint stalls;
    if (transfer_stalls[source].size() <= to) begin
      fail($sformatf("input %0d logged %0d transfers while it dropped %s", source, transfer_stalls[source].size(), what));
    end
    stalls = transfer_stalls[source][to] - transfer_stalls[source][from];
    $display("input %0d dropped %s with %0d stall cycles in %0d cycles", source, what, stalls,
             transfer_cycle[source][to] - transfer_cycle[source][from]);
    if (stalls > 2) fail($sformatf("input %0d had tready low in %0d cycles while it dropped %s", source, stalls, what));
  endtask

  // Kinds: 0 the rest of a frame after the other input closed at beat 100, 1 the beats after a 200th beat
  // without tlast, 2 a frame with the older tag. An 8-beat pair follows on both inputs at once.
  task automatic watched_drop(input int kind, input int source);
    if (tile_beats[0].size() != 0 || tile_beats[1].size() != 0) fail("beats still queued before a watched drop");
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      transfer_cycle[k].delete();
      transfer_stalls[k].delete();
    end
    log_transfers = 1;
    case (kind)
      0: begin
        if (source == 1) send_error(100, 99, 200, 199);
        else send_error(200, 199, 100, 99);
      end
      1: begin
        if (source == 1) send_error(200, 199, 230, 229);
        else send_error(230, 229, 200, 199);
      end
      default: begin
        send_skipped(source, 200, 199);
      end
    endcase
    send_error(8, 7, 8, 7);
    wait_records(3000);
    log_transfers = 0;

    // The count starts at the transfer of the last kept beat. A mismatched frame has none, and its first beat
    // waits for the tag check like any first beat, so there the count starts at that beat's transfer.
    case (kind)
      0: check_drop_stalls(source, 99, 199, "beats 100 to 199 after the other input closed");
      1: check_drop_stalls(source, 199, 229, "beats 200 to 229 after a 200th beat without tlast");
      default: check_drop_stalls(source, 0, 199, "a frame with the older tag");
    endcase
  endtask

  // Configuration
  task automatic write_kernel(input int partition, input int setup);
    /* verilator unroll_disable */
    for (int t = 0; t < 81; t++) begin
      reg_write(1 + partition, KERNEL + t, setups[setup].kernel[partition][t]);
    end
  endtask

  task automatic write_controls(input int setup);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      reg_write(1 + p, WEIGHT, 32'(setups[setup].weight[p]));
      reg_write(1 + p, SHIFT, 32'(setups[setup].shift[p]));
    end
    reg_write(CONTOUR, THRESHOLD, 32'(setups[setup].threshold));
    reg_write(CONTOUR, WINDOW, 32'(setups[setup].window));
    reg_write(CONTOUR, EPE_LIMIT, 32'(setups[setup].epe_limit));
  endtask

  task automatic configure(input int setup);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      write_kernel(p, setup);
    end
    write_controls(setup);
  endtask

  task automatic check_controls(input int setup);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      reg_expect(1 + p, WEIGHT, 32'(setups[setup].weight[p]), $sformatf("u_conv%0d WEIGHT", p));
      reg_expect(1 + p, SHIFT, 32'(setups[setup].shift[p]), $sformatf("u_conv%0d SHIFT", p));
    end
    reg_expect(CONTOUR, THRESHOLD, 32'(setups[setup].threshold), "THRESHOLD");
    reg_expect(CONTOUR, WINDOW, 32'(setups[setup].window), "WINDOW");
    reg_expect(CONTOUR, EPE_LIMIT, 32'(setups[setup].epe_limit), "EPE_LIMIT");
  endtask

  task automatic check_kernel_words(input int partition, input int setup, input int count);
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      int t;
      t = (k == 0) ? 0 : (k == 1) ? 80 : $urandom_range(80);
      reg_expect(1 + partition, KERNEL + t, setups[setup].kernel[partition][t],
                 $sformatf("u_conv%0d KERNEL word %0d", partition, t));
    end
  endtask

  // Tile bank words of the last loaded site, from every partition
  task automatic check_tiles(input int slot, input int samples);
    /* verilator unroll_disable */
    for (int k = 0; k < samples; k++) begin
      int partition, bank, word, half;
      logic [63:0] data;
      partition = k % 4;
      bank = $urandom_range(3);
      word = $urandom_range(99);
      half = $urandom_range(1);
      data = beat_word(tiles[bank / 2][slot], 2 * word + bank % 2);
      reg_expect(1 + partition, TILE_STORE + 256 * bank + 2 * word + half, half ? data[63:32] : data[31:0],
                 $sformatf("u_conv%0d TILE bank %0d word %0d", partition, bank, word));
    end
  endtask

  // Beats 0 to count - 1 of both images in u_conv0's tile banks
  task automatic check_banked(input int slot, input int count, input string what);
    /* verilator unroll_disable */
    for (int n = 0; n < count; n++) begin
      /* verilator unroll_disable */
      for (int image = 0; image < 2; image++) begin
        int bank;
        logic [63:0] data;
        bank = 2 * image + n % 2;
        data = beat_word(tiles[image][slot], n);
        reg_expect(1, TILE_STORE + 256 * bank + n - n % 2, data[31:0],
                   $sformatf("u_conv0 TILE bank %0d word %0d %s", bank, n / 2, what));
        reg_expect(1, TILE_STORE + 256 * bank + n - n % 2 + 1, data[63:32],
                   $sformatf("u_conv0 TILE bank %0d word %0d %s", bank, n / 2, what));
      end
    end
  endtask

  // Both halves of words 0, 42, 85 and 99 in every bank of every partition. The words set and clear each
  // address bit and must hold different data, so a bank read at any other address (the sequencer's, for
  // example) misses on at least three of them.
  task automatic check_tile_banks(input int slot);
    int words [4] = '{0, 42, 85, 99};
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      /* verilator unroll_disable */
      for (int k = 1; k < 4; k++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < k; j++) begin
          if (beat_word(tiles[bank / 2][slot], 2 * words[j] + bank % 2) ===
              beat_word(tiles[bank / 2][slot], 2 * words[k] + bank % 2)) begin
            fail($sformatf("stimulus too weak: TILE bank %0d words %0d and %0d hold the same data", bank,
                           words[j], words[k]));
          end
        end
      end
    end

    // Reads from every partition
    /* verilator unroll_disable */
    for (int partition = 0; partition < 4; partition++) begin
      /* verilator unroll_disable */
      for (int bank = 0; bank < 4; bank++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
          int word, half;
          logic [63:0] data;
          word = words[k / 2];
          half = k % 2;
          data = beat_word(tiles[bank / 2][slot], 2 * word + bank % 2);
          reg_expect(1 + partition, TILE_STORE + 256 * bank + 2 * word + half, half ? data[63:32] : data[31:0],
                     $sformatf("u_conv%0d TILE bank %0d word %0d half %0d", partition, bank, word, half));
        end
      end
    end
  endtask

  // Model images of the last site, packed so that the function result is copied as one word vector,
  // and the IMAGE word half that an address (store, word, half) reads
  logic [1:0][31:0][31:0][15:0] stored_images;

  function automatic void model_pair(input tile_t reference, input tile_t captured, input settings_t settings,
                                     output logic [1:0][31:0][31:0][15:0] images);
    /* verilator no_inline_task */
    image_t image;
    model_image(reference, settings, image);
    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        images[0][y][x] = image[y][x];
      end
    end
    model_image(captured, settings, image);
    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        images[1][y][x] = image[y][x];
      end
    end
  endfunction

  function automatic logic [31:0] store_word(input int address);
    int store, word, line, first;
    logic [15:0] lanes [4];
    store = address / 512;
    word = (address / 2) % 256;
    line = word / 8;
    first = 4 * (word % 8);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = (store % 2 == 0) ? stored_images[store / 2][line][first + lane]
                                     : stored_images[store / 2][first + lane][line];
    end
    return address[0] ? {lanes[3], lanes[2]} : {lanes[1], lanes[0]};
  endfunction

  // The first and last word of each store and eight more at random
  task automatic check_images(input int slot, input int setup);
    model_pair(tiles[0][slot], tiles[1][slot], setups[setup], stored_images);
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      int address;
      address = 512 * (k % 4) + 2 * ((k < 8) ? 255 * (k / 4) : $urandom_range(255)) + $urandom_range(1);
      reg_expect(CONTOUR, IMAGE_STORE + address, store_word(address), $sformatf("IMAGE word half %03h", address));
    end
  endtask

  // Every word of the reference row store and the captured column store. A fault in the low bits of
  // m * w moves an intensity by one only now and then, which a record seldom shows, so the site that
  // comes before this check should have random tiles, which give many different values of m.
  task automatic check_stores(input int slot, input int setup);
    model_pair(tiles[0][slot], tiles[1][slot], setups[setup], stored_images);
    /* verilator unroll_disable */
    for (int address = 0; address < 512; address++) begin
      reg_expect(CONTOUR, IMAGE_STORE + address, store_word(address), $sformatf("IMAGE word half %03h", address));
      reg_expect(CONTOUR, IMAGE_STORE + 1536 + address, store_word(1536 + address),
                 $sformatf("IMAGE word half %03h", 1536 + address));
    end
  endtask

  // A record that the stimulus must change, so that the check can fail
  task automatic must_differ(input int slot, input int setup, input int other, input string what);
    if (site_record(tiles[0][slot], tiles[1][slot], setups[setup], 0) ===
        site_record(tiles[0][slot], tiles[1][slot], setups[other], 0)) begin
      fail($sformatf("stimulus too weak: %s give the same record", what));
    end
  endtask

  // Reset, configuration with hold set, then hold cleared
  task automatic bring_up(input int setup, input bit kernels);
    repeat (10) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    protocol_checks = 1;
    reg_expect(TOP, ID, IDENTITY, "ID");
    reg_expect(TOP, CTRL, 1, "CTRL after reset");
    wait_idle(200);
    if (kernels) begin
      configure(setup);
    end else begin
      write_controls(setup);
    end
    reg_write(TOP, CTRL, 0);
  endtask

  // One site to its record with hold set behind it, so that its stores can be read afterwards
  task automatic held_site(input int slot, input int setup);
    int site;
    send_clean(slot, setup, site);
    reg_write(TOP, CTRL, 0);
    wait_beats(0, site, 20, 2000);
    reg_write(TOP, CTRL, 1);
    wait_records(23000);
    wait_idle(1000);
  endtask

  // A source stops in the middle of a frame that the block drops, and hold is set 200 cycles later. Kinds: 0 a
  // captured frame with the older tag, 1 reference beats after a 200th beat without tlast, 2 the rest of a
  // captured frame after the reference closed at beat 50. The tile banks must still hold the first beats of
  // slot banked when the 3-beat frames that follow have waited under hold.
  task automatic paused_drop(input int kind, input int banked);
    int site, next, source, sent, total, waited;
    logic [15:0] tag;
    logic [31:0] status;
    logic [31:0] word;
    string what;
    /* verilator unroll_disable */
    for (int image = 0; image < 2; image++) begin
      random_tile(image, 7);
      random_tile(image, 6);
    end
    site = site_count++;
    next = site_count++;
    tag = tag_of(site);
    case (kind)
      0: begin
        what = "a captured frame that lost the tag check";
        source = 1;
        sent = 140;
        total = 200;
        expect_error(tag, 0, 1, site);
        push_frame(0, 0, 6, tag_of(next), 3, 2, 0, next);
        push_beats(1, 1, 7, tag, 0, sent, 199, 0, site);
      end
      1: begin
        what = "reference beats after a 200th beat without tlast";
        source = 0;
        sent = 240;
        total = 300;
        expect_error(tag, 1, 0, site);
        push_beats(0, 0, 7, tag, 0, sent, 299, 0, site);
        push_frame(1, 1, 7, tag, 200, 199, 0, site);
        push_frame(1, 1, 6, tag_of(next), 3, 2, 0, next);
      end
      default: begin
        what = "the rest of a captured frame after the reference closed";
        source = 1;
        sent = 140;
        total = 200;
        expect_error(tag, 1, 0, site);
        push_frame(0, 0, 7, tag, 50, 49, 0, site);
        push_frame(0, 0, 6, tag_of(next), 3, 2, 0, next);
        push_beats(1, 1, 7, tag, 0, sent, 199, 0, site);
      end
    endcase

    // Hold, then idle within 2000 cycles
    wait_beats(source, site, sent, 5000);
    repeat (200) @(posedge clk);
    reg_write(TOP, CTRL, 1);
    waited = 0;
    forever begin
      reg_read(TOP, STATUS, status);
      if (status[0]) break;
      if (waited >= 2000) begin
        fail($sformatf("STATUS %08h under hold %0d cycles after it was set, with the source paused in %s", status,
                       waited, what));
      end
      repeat (100) @(posedge clk);
      waited += 100;
    end
    wait_records(200);
    records_barred = 1;

    // Store write while the source is paused, to a kernel word that no site uses
    word = $urandom;
    reg_write(1, KERNEL + 200, word);
    reg_expect(TOP, STATUS, 1, $sformatf("STATUS after a KERNEL write under hold, source paused in %s", what));
    reg_expect(1, KERNEL + 200, word, "KERNEL word 200 written under hold");

    // The source resumes, and nothing may load under hold
    push_beats(source, source, 7, tag, sent, total, total - 1, 0, site);
    push_frame(source, source, 6, tag_of(next), 3, 2, 0, next);
    wait_beats(source, site, total, 2000);
    repeat (300) @(posedge clk);
    reg_expect(TOP, STATUS, 1, $sformatf("STATUS under hold after the source finished %s", what));
    check_banked(banked, 3, $sformatf("under hold after %s", what));

    records_barred = 0;
    reg_write(TOP, CTRL, 0);
    expect_error(tag_of(next), 1, 0, next);
    wait_records(2000);
  endtask

  // The reference drops beats 2 to 7 with hold clear, and its next frame comes only after hold is set.
  // The captured input offers its next frame all along.
  task automatic drop_then_hold();
    int site, next;
    /* verilator unroll_disable */
    for (int image = 0; image < 2; image++) begin
      random_tile(image, 7);
      random_tile(image, 6);
    end
    site = site_count++;
    next = site_count++;
    expect_error(tag_of(site), 1, 0, site);
    push_frame(0, 0, 7, tag_of(site), 8, 7, 0, site);
    push_frame(1, 1, 7, tag_of(site), 2, 1, 0, site);
    push_frame(1, 1, 6, tag_of(next), 20, 19, 0, next);
    wait_beats(0, site, 8, 5000);
    repeat (300) @(posedge clk);
    reg_write(TOP, CTRL, 1);
    wait_records(200);
    records_barred = 1;

    push_frame(0, 0, 6, tag_of(next), 20, 19, 0, next);
    repeat (600) @(posedge clk);
    reg_expect(TOP, STATUS, 1, "STATUS under hold with the next frames offered after a drop");
    check_banked(7, 2, "under hold after a drop");

    records_barred = 0;
    reg_write(TOP, CTRL, 0);
    expect_error(tag_of(next), 1, 0, next);
    wait_records(2000);
  endtask

  // tready of both inputs in every cycle after input ready_watch_source takes beat ready_watch_beats of site
  // ready_watch_site, until that site is set back to -1. The falling edge sees the cycle's tready and every
  // transfer of the rising edge before it.
  int ready_watch_site = -1;
  int ready_watch_source = 1;
  int ready_watch_beats = 0;
  int ready_watched = 0;
  longint ready_watch_start = 0;
  int ready_high [2] = '{0, 0};
  longint ready_first_high [2] = '{0, 0};

  always @(negedge clk) begin
    if (ready_watch_site >= 0 && site_beats[ready_watch_source].exists(ready_watch_site)
        && site_beats[ready_watch_source][ready_watch_site] >= ready_watch_beats) begin
      if (ready_watched == 0) begin
        ready_watch_start = cycle;
      end
      ready_watched++;
      /* verilator unroll_disable */
      for (int source = 0; source < 2; source++) begin
        if (tile_ready[source]) begin
          if (ready_high[source] == 0) begin
            ready_first_high[source] = cycle;
          end
          ready_high[source]++;
        end
      end
    end
  end

  // The keeper input keeps a three-beat frame whole at a tag mismatch, and that frame then pairs with a three-beat
  // frame on the other input. From the cycle after the other frame closes, through a hold write and with the next
  // frames offered under hold, neither input may raise tready. Gaps are turned off, because the keeper must take
  // all three beats before the tag check stops it.
  task automatic hold_after_kept_frame(input int keeper);
    int kept, next;
    longint hold_cycle;
    gap_percent = '{0, 0};
    send_skipped(1 - keeper, 3, 2);
    send_error(3, 2, 3, 2);
    kept = site_count - 1;

    // Watch from the other closing beat, then hold
    ready_watched = 0;
    ready_high = '{0, 0};
    ready_watch_source = 1 - keeper;
    ready_watch_beats = 3;
    ready_watch_site = kept;
    wait_records(2000);
    reg_write(TOP, CTRL, 1);
    hold_cycle = cycle;
    records_barred = 1;

    // Next frames offered under hold
    send_error(8, 7, 8, 7);
    next = site_count - 1;
    repeat (300) @(posedge clk);
    @(negedge clk);
    ready_watch_site = -1;

    // Both inputs low all along
    if (ready_watched < 300) begin
      fail($sformatf("tready watched in only %0d cycles after site %0d closed", ready_watched, kept));
    end
    /* verilator unroll_disable */
    for (int source = 0; source < 2; source++) begin
      if (ready_high[source] != 0 || site_beats[source].exists(next)) begin
        int taken;
        taken = site_beats[source].exists(next) ? site_beats[source][next] : 0;
        fail({$sformatf("input %0d: tready high in %0d of %0d cycles after site %0d closed, first in cycle %0d", source,
                        ready_high[source], ready_watched, kept, ready_first_high[source]),
              $sformatf(" (watched from %0d, hold set by %0d), %0d beats of site %0d taken", ready_watch_start,
                        hold_cycle, taken, next)});
      end
    end

    records_barred = 0;
    reg_write(TOP, CTRL, 0);
    wait_records(2000);
  endtask

  // Runs

  task automatic test_workload();
    int site;
    int previous;
    longint shortest_period = -1;
    longint longest_period = 0;
    standard_settings(setups[0]);
    strm_valid_percent = 100;
    bring_up(0, 1);
    measure_latency = 1;
    full_rate = 1;
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end
    wait_records(3 * 23000);
    $display("FIGURE site_cycles %0d", max_site_cycles);
    $display("FIGURE lanes %0d", P);
    if (max_site_cycles > SITE_CYCLE_LIMIT) begin
      fail($sformatf("site latency %0d cycles is above %0d", max_site_cycles, SITE_CYCLE_LIMIT));
    end

    // Site period
    previous = -1;
    foreach (site_first_beat[current]) begin
      if (previous >= 0) begin
        longint period;
        period = site_first_beat[current] - site_first_beat[previous];
        $display("site %0d starts %0d cycles after site %0d", current, period, previous);
        if (shortest_period < 0 || period < shortest_period) begin
          shortest_period = period;
        end
        if (period > longest_period) begin
          longest_period = period;
        end
      end
      previous = current;
    end
    $display("site period %0d to %0d cycles", shortest_period, longest_period);
    reg_expect(TOP, SITES, 3, "SITES");
    reg_expect(TOP, ERRORS, 0, "ERRORS");
  endtask

  task automatic test_framing();
    int site, next;
    standard_settings(setups[0]);
    gap_percent = '{10, 15};
    bring_up(0, 1);

    // A reference frame without tlast, then five clean sites
    send_error(200, -1, 200, 199);
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end

    // Short frames on one or both inputs, with short aligned pairs in between as probes
    send_error(150, 149, 200, 199);
    send_error(8, 7, 8, 7);
    send_error(200, 199, 150, 149);
    send_error(8, 7, 8, 7);
    send_error(150, 149, 150, 149);
    send_error(100, 99, 150, 149);
    send_error(8, 7, 8, 7);
    send_error(5, 4, 200, 199);
    send_error(200, 199, 3, 2);
    send_error(8, 7, 8, 7);

    // Frames on one input only: a full frame, a short one, one without tlast that ends at the next tag, one of
    // 230 beats, and one on each input in turn
    send_skipped(0, 200, 199);
    send_error(8, 7, 8, 7);
    send_skipped(1, 150, 149);
    send_error(8, 7, 8, 7);
    send_skipped(0, 200, -1);
    send_error(8, 7, 8, 7);
    send_skipped(1, 230, 229);
    send_skipped(0, 200, 199);
    send_skipped(1, 200, 199);
    send_error(8, 7, 8, 7);

    // Frames past 200 beats: five more up to a tlast, and three more with no tlast at all
    send_error(205, 204, 200, 199);
    send_error(8, 7, 8, 7);
    send_error(200, 199, 203, -1);
    feature_site(5);
    send_clean(5, 0, site);

    wait_records(8 * 23000);
    reg_expect(TOP, SITES, site_count, "SITES");
    reg_expect(TOP, ERRORS, site_count - 6, "ERRORS");

    // Sources paused in dropped frames, each after a clean site
    paused_drop(0, 5);
    feature_site(6);
    send_clean(6, 0, site);
    wait_records(23000);
    paused_drop(1, 7);

    // One-beat reference frame taken whole while dropping
    // Gaps are turned off, so that the next frames' first beats wait at the ports when each load opens. The
    // reference frame must close with beat 0 of the two-beat captured frame, whose beat 1 is dropped.
    gap_percent = '{0, 0};
    send_error(200, -1, 200, 199);
    send_error(1, 0, 2, 1);
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end
    wait_records(3 * 23000);
    reg_expect(TOP, SITES, site_count, "SITES after the frame taken while dropping");
    reg_expect(TOP, ERRORS, site_count - 9, "ERRORS after the frame taken while dropping");

    // Two-beat reference frame taken whole while dropping
    // The reference frame must close at its own tlast against beat 1 of the three-beat captured frame, whose
    // beat 2 is dropped. The reference already holds its frame when that load opens, so it may take the next
    // site's first beat only at the next load, together with the captured input.
    send_error(200, -1, 200, 199);
    send_error(2, 1, 3, 2);
    next = site_count;
    /* verilator unroll_disable */
    for (int k = 2; k < 4; k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end
    /* verilator unroll_disable */
    while (!site_beats[1].exists(next)) begin
      @(negedge clk);
      if (site_beats[0].exists(next) && !site_beats[1].exists(next)) begin
        fail($sformatf("reference took %0d beats of site %0d before the captured input took its first",
                       site_beats[0][next], next));
      end
    end
    wait_records(3 * 23000);
    reg_expect(TOP, SITES, site_count, "SITES after the two-beat frame taken while dropping");
    reg_expect(TOP, ERRORS, site_count - 11, "ERRORS after the two-beat frame taken while dropping");
  endtask

  task automatic test_backpressure();
    int site;
    longint transfers;
    standard_settings(setups[0]);
    gap_percent = '{5, 5};
    rec_hold_low = 1;
    bring_up(0, 1);

    // Two error records fill the FIFO, the clean record then waits in the contour and the rest stall the inputs.
    // The frames sent on one input only are dropped there in turn, each giving a tag mismatch.
    send_skipped(0, 200, 199);
    send_error(8, 7, 8, 7);
    feature_site(0);
    send_clean(0, 0, site);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      send_skipped(k % 2, 200, 199);
    end
    send_error(8, 7, 8, 7);
    wait_beats(0, site, 200, 5000);
    repeat (22000) @(posedge clk);
    transfers = tile_transfers[0] + tile_transfers[1];
    repeat (3000) @(posedge clk);
    if (tile_transfers[0] + tile_transfers[1] != transfers) fail("tiles still taken while records are held back");
    if (!rec_tvalid) fail("no record offered while rec_tready is low");
    if (records_total != 0) fail("a record was taken while rec_tready was low");

    rec_hold_low = 0;
    rec_ready_percent = 30;
    wait_records(30000);
    reg_expect(TOP, SITES, 8, "SITES");
    reg_expect(TOP, ERRORS, 7, "ERRORS");

    // tready through every kind of drop on both inputs, both always valid
    rec_ready_percent = 100;
    gap_percent = '{0, 0};
    /* verilator unroll_disable */
    for (int kind = 2; kind >= 0; kind--) begin
      /* verilator unroll_disable */
      for (int source = 1; source >= 0; source--) begin
        watched_drop(kind, source);
      end
    end
  endtask

  // Rewrites u_conv1's kernel between sites under traffic, and changes W and a weight during a site.
  // Setup 0 runs the first two sites, setup 1 (new W and u_conv2 weight) the third, setup 2 (new kernel) the fourth.
  task automatic test_config();
    logic [31:0] data;
    int sites [4];
    int site;
    longint loaded;

    standard_settings(setups[0]);
    setups[0].window = 6'd2;
    setups[1] = setups[0];
    setups[1].window = 6'd40;
    setups[1].weight[2] = 16'd12;
    setups[2] = setups[1];
    random_kernel(setups[2].kernel[1], 60);
    bring_up(0, 1);
    idle_known = 0;

    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      feature_site(k);
    end
    must_differ(1, 0, 1, "site 1 with old and new W");
    must_differ(2, 0, 1, "site 2 with old and new W");
    must_differ(2, 1, 2, "site 2 with old and new kernel");
    must_differ(3, 1, 2, "site 3 with old and new kernel");
    send_clean(0, 0, sites[0]);
    send_clean(1, 0, sites[1]);
    send_clean(2, 1, sites[2]);
    send_clean(3, 2, sites[3]);

    // Busy flags and refused store accesses during the first site
    wait_beats(0, sites[0], 200, 2000);
    loaded = cycle;
    repeat (300) @(posedge clk);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      reg_expect(1 + p, CONV_STATUS, 1, $sformatf("u_conv%0d STATUS during a site", p));
    end
    reg_expect(CONTOUR, CONTOUR_STATUS, 1, "contour STATUS during a site");
    reg_expect(TOP, STATUS, 0, "STATUS during a site");
    reg_expect(2, KERNEL + 5, 0, "refused KERNEL read");
    expect_refused("a KERNEL read without hold");
    reg_write(2, KERNEL + 5, ~setups[0].kernel[1][5]);
    expect_refused("a KERNEL write without hold");
    reg_expect(1, TILE_STORE + 3, 0, "refused TILE read");
    expect_refused("a TILE read without hold");
    reg_expect(CONTOUR, IMAGE_STORE + 17, 0, "refused IMAGE read");
    expect_refused("an IMAGE read without hold");

    // Unmapped addresses
    reg_expect(TOP, 'h005, 0, "unmapped 0005");
    reg_expect(TOP, 'hFFF, 0, "unmapped 0FFF");
    reg_expect(1, 'h003, 0, "unmapped 1003");
    reg_expect(4, 'h200, 0, "unmapped 4200");
    reg_expect(CONTOUR, 'h004, 0, "unmapped 5004");
    reg_expect(6, 'h000, 0, "unmapped 6000");
    reg_expect(15, 'h123, 0, "unmapped F123");
    reg_write(TOP, 'h005, 32'hFFFF_FFFF);
    reg_write(6, 'h800, 32'hFFFF_FFFF);

    // 1401 differs from SHIFT only in bit 10, and check_controls below must still read the old value
    reg_write(1, 'h401, 32'(~setups[0].shift[0]));
    reg_expect(TOP, STATUS, 0, "STATUS after unmapped writes");

    // Readable registers
    reg_expect(TOP, CTRL, 0, "CTRL");
    reg_expect(TOP, ID, IDENTITY, "ID");
    reg_expect(TOP, SITES, 0, "SITES before the first record");
    reg_expect(TOP, ERRORS, 0, "ERRORS");
    check_controls(0);

    // Busy holds until the last return of the site, about 20,800 cycles after the load
    /* verilator unroll_disable */
    while (cycle < loaded + 17000) begin
      @(posedge clk);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      reg_expect(1 + p, CONV_STATUS, 1, $sformatf("u_conv%0d STATUS late in a site", p));
    end
    reg_expect(CONTOUR, CONTOUR_STATUS, 1, "contour STATUS late in a site");

    // W and u_conv2's weight change during the second site and act from the third
    wait (records_total >= 1);
    repeat (200) @(posedge clk);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      reg_expect(1 + p, CONV_STATUS, 1, $sformatf("u_conv%0d STATUS during the second site", p));
    end
    reg_write(CONTOUR, WINDOW, 32'(setups[1].window));
    reg_write(3, WEIGHT, 32'(setups[1].weight[2]));

    // Hold once the third site's load is under way, then rewrite u_conv1's kernel
    wait_beats(0, sites[2], 20, 25000);
    reg_write(TOP, CTRL, 1);
    reg_write(2, KERNEL, setups[2].kernel[1][0]);
    expect_refused("a KERNEL write with hold before idle");
    wait_idle(25000);
    idle_known = 1;
    repeat (20) @(posedge clk);
    if (records_total != 3) fail($sformatf("%0d records before the rewrite, expected 3", records_total));
    reg_expect(TOP, SITES, 3, "SITES");
    reg_expect(CONTOUR, CONTOUR_STATUS, 0, "contour STATUS when idle");
    reg_expect(2, CONV_STATUS, 0, "u_conv1 STATUS when idle");
    check_tiles(2, 16);
    check_images(2, 1);
    check_kernel_words(1, 0, 2);
    reg_expect(2, KERNEL + 5, setups[0].kernel[1][5], "KERNEL word 5 after a refused write");
    write_kernel(1, 2);
    check_kernel_words(1, 2, 4);
    reg_write(2, KERNEL + 'hFF, 32'h5A5A_A5A5);
    reg_expect(2, KERNEL + 'hFF, 32'h5A5A_A5A5, "unused KERNEL word 255");
    reg_read(1, TILE_STORE + 6, data);
    reg_write(1, TILE_STORE + 6, ~data);
    reg_expect(1, TILE_STORE + 6, data, "TILE word after a write to the read-only store");
    reg_expect(TOP, STATUS, 1, "STATUS after a write to the read-only store");
    idle_known = 0;
    reg_write(TOP, CTRL, 0);

    wait_records(23000);
    reg_expect(TOP, SITES, 4, "SITES");
    reg_expect(TOP, ERRORS, 0, "ERRORS");

    // A source paused in a dropped frame, then hold after a finished drop, each after a clean site
    paused_drop(2, 7);
    feature_site(0);
    send_clean(0, 2, site);
    wait_records(23000);
    drop_then_hold();

    // tready under hold after a kept frame, kept by each input in turn
    hold_after_kept_frame(0);
    hold_after_kept_frame(1);
  endtask

  // Pin low for a number of clk edges, from a falling edge
  task automatic pulse_reset(input int edges);
    @(negedge clk);
    rst_n = 0;
    repeat (edges) @(negedge clk);
    rst_n = 1;
    repeat (3) @(posedge clk);
    @(negedge clk);
  endtask

  // Core resets during a load, during a convolution, during register accesses and with a record in the FIFO
  task automatic test_core_reset();
    logic [31:0] data;
    int site, cut_site;
    standard_settings(setups[0]);
    setups[1] = setups[0];
    setups[1].weight = '{0, 0, 0, 0};
    setups[1].shift = '{0, 0, 0, 0};
    setups[1].threshold = 0;
    setups[1].window = 0;
    setups[1].epe_limit = 0;
    gap_percent = '{5, 5};
    bring_up(0, 1);

    // Halfway through the second site's load, with the first record held back
    rec_hold_low = 1;
    feature_site(0);
    send_clean(0, 0, site);
    feature_site(1);
    send_clean(1, 0, cut_site);
    wait_beats(0, cut_site, 100, 25000);
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    rec_hold_low = 0;
    repeat (3) @(negedge clk);

    // A request raised with the release is already high when the reset ends, so it is refused
    reg_we = 0;
    reg_addr = address_of(TOP, ID);
    reg_busy = 1;
    @(negedge clk);
    rst_n = 1;
    reg_req = 1;
    reg_finish(0, data);
    if (data !== 0) fail($sformatf("ID read raised with the release gives %08h, not a refusal", data));
    if (records_total != 0) fail("the record held at reset came out");
    clear_refused("a read raised with the release");

    // The rest of the second site's frames now make a short frame on each input
    if (queued_at_reset[0] < 1 || queued_at_reset[0] > 199 || queued_at_reset[1] < 1 || queued_at_reset[1] > 199) begin
      fail($sformatf("reset came outside the load (%0d and %0d beats left)", queued_at_reset[0], queued_at_reset[1]));
    end
    expect_error(tag_of(cut_site), 1, 0, cut_site);

    // Reset values; the kernels survive, so only the control registers are written again
    reg_expect(TOP, CTRL, 1, "CTRL after reset");
    reg_expect(TOP, SITES, 0, "SITES after reset");
    reg_expect(TOP, ERRORS, 0, "ERRORS after reset");
    wait_idle(200);
    check_controls(1);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      check_kernel_words(p, 0, 2);
    end
    write_controls(0);
    reg_write(TOP, CTRL, 0);
    wait_records(1000);

    // Two cycles of reset in the middle of a convolution, then a site that must come out whole
    feature_site(2);
    send_clean(2, 0, site);
    wait_beats(0, site, 200, 2000);
    repeat (3000) @(posedge clk);
    pulse_reset(2);
    write_controls(0);
    reg_write(TOP, CTRL, 0);
    feature_site(3);
    send_clean(3, 0, site);
    wait_records(25000);
    reg_expect(TOP, SITES, 1, "SITES");
    reg_expect(TOP, ERRORS, 0, "ERRORS");

    // A write held across a reset is refused after it
    reg_start(1, address_of(CONTOUR, THRESHOLD), 32'h0ABC);
    pulse_reset(5);
    reg_finish(1, data);
    clear_refused("a write held across a reset");
    reg_expect(CONTOUR, THRESHOLD, 0, "THRESHOLD after a write held across a reset");
    reg_expect(TOP, SITES, 0, "SITES after a reset");

    // A read across a reset of one cycle
    reg_start(0, address_of(TOP, CTRL), 0);
    pulse_reset(1);
    reg_finish(0, data);
    if (data !== 0) fail($sformatf("CTRL read across a reset gives %08h, not a refusal", data));
    clear_refused("a read held across a reset");

    // One cycle of reset with a record in the FIFO and the next site loading
    rec_hold_low = 1;
    reg_write(TOP, CTRL, 0);
    send_error(8, 7, 8, 7);
    send_frames(200, 199, 200, 199, cut_site);
    wait (rec_tvalid);
    wait_beats(0, cut_site, 60, 2000);
    pulse_reset(1);
    rec_hold_low = 0;
    if (queued_at_reset[0] < 1 || queued_at_reset[0] > 199 || queued_at_reset[1] < 1 || queued_at_reset[1] > 199) begin
      fail($sformatf("reset came outside the load (%0d and %0d beats left)", queued_at_reset[0], queued_at_reset[1]));
    end
    expect_error(tag_of(cut_site), 1, 0, cut_site);
    send_error(8, 7, 8, 7);
    reg_write(TOP, CTRL, 0);
    wait_records(2000);
    reg_expect(TOP, SITES, 2, "SITES after the record was dropped");
    reg_expect(TOP, ERRORS, 2, "ERRORS after the record was dropped");
    if (records_total != 4) fail($sformatf("%0d records in all, expected 4", records_total));
  endtask

  // Control registers written and read back in random order, with ID reads and a refused store access among them
  task automatic register_traffic(input int accesses);
    int units [11] = '{CONTOUR, CONTOUR, CONTOUR, 1, 2, 3, 4, 1, 2, 3, 4};
    int offsets [11] = '{THRESHOLD, WINDOW, EPE_LIMIT, WEIGHT, WEIGHT, WEIGHT, WEIGHT, SHIFT, SHIFT, SHIFT, SHIFT};
    logic [31:0] masks [11] = '{'hFFFF, 'h3F, 'h3F, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'h1F, 'h1F, 'h1F, 'h1F};
    logic [31:0] shadow [11];
    shadow = '{32'(setups[0].threshold), 32'(setups[0].window), 32'(setups[0].epe_limit),
               32'(setups[0].weight[0]), 32'(setups[0].weight[1]), 32'(setups[0].weight[2]), 32'(setups[0].weight[3]),
               32'(setups[0].shift[0]), 32'(setups[0].shift[1]), 32'(setups[0].shift[2]), 32'(setups[0].shift[3])};
    /* verilator unroll_disable */
    for (int k = 0; k < accesses; k++) begin
      int pick, choice;
      pick = $urandom_range(10);
      choice = $urandom_range(99);
      if (k == accesses / 2) begin
        reg_expect(2, KERNEL + 7, 0, "KERNEL read without hold");
        clear_refused("a KERNEL read without hold");
      end else if (choice < 45) begin
        logic [31:0] value;
        value = $urandom;
        reg_write(units[pick], offsets[pick], value);
        shadow[pick] = value & masks[pick];
      end else if (choice < 90) begin
        reg_expect(units[pick], offsets[pick], shadow[pick],
                   $sformatf("register %04h", address_of(units[pick], offsets[pick])));
      end else begin
        reg_expect(TOP, ID, IDENTITY, "ID");
      end
    end
  endtask

  // Every access of this run comes from the host's own clock
  task automatic test_stream_reset();
    logic [31:0] data;
    standard_settings(setups[0]);
    strm_valid_percent = 90;
    gap_percent = '{20, 20};
    host_async = 1;
    bring_up(0, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      send_error(200, -1, 200, 199);
      send_error(8, 7, 8, 7);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      repeat (40 + $urandom_range(200)) @(posedge strm_clk);
      strm_reset_request = 1 + $urandom_range(5);
      reg_read(TOP, ID, data);
      if (data !== IDENTITY) fail("ID read during a stream reset");
    end
    wait_records(20000);
    repeat (50) @(posedge strm_clk);
    if (strm_words < 1000) fail($sformatf("only %0d stream words passed", strm_words));
    reg_expect(TOP, SITES, 16, "SITES");
    register_traffic(300);
  endtask

  // Single tap (8, 8) in every partition, so pixel (31, 31) comes from the last tap of the last group.
  // Each partition gives p * p / 4, and I(31, 31) is the square of tile pixel (39, 39).
  task automatic test_gate_drain();
    int site;
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      zero_kernel(setups[0].kernel[p]);
      setups[0].weight[p] = 16'd64;
      setups[0].shift[p] = 5'd0;
    end
    setups[0].kernel[0][80] = 32'h0000_0010;
    setups[0].kernel[1][80] = 32'h0010_0000;
    setups[0].kernel[2][80] = 32'h0000_FFF0;
    setups[0].kernel[3][80] = 32'hFFF0_0000;
    setups[0].threshold = 16'd2000;
    setups[0].window = 6'd32;
    setups[0].epe_limit = 6'd10;
    bring_up(0, 1);

    // I(31, 31) of 10,000 and 3,600 puts the row 31 and column 31 edges at 1932 and 1955
    fill_tile(0, 0, 0);
    fill_tile(0, 1, 0);
    tiles[0][0][39][39] = 8'd100;
    tiles[0][1][39][39] = 8'd60;
    send_worked(0, 1, 0, {10'd0, 10'd0, 11'd1932, 5'd31, 1'b0, 7'd23, 2'b00, 1'b1, 1'b1, 16'd0}, site);
    send_worked(1, 0, 0, {10'd0, 10'd0, 11'd1955, 5'd31, 1'b0, 7'h69, 2'b00, 1'b1, 1'b1, 16'd0}, site);
    wait_records(2 * 23000);
  endtask

  // Pixels either side of a crossing of T = 2000 with offset q, where I = p * p: the dark one first for a rising
  // edge, the bright one first for a falling edge
  task automatic crossing_pixels(input bit rising, input int offset, output int first, output int second);
    /* verilator unroll_disable */
    for (int dark = 44; dark >= 0; dark--) begin
      /* verilator unroll_disable */
      for (int bright = 45; bright < 256; bright++) begin
        int span, q;
        span = bright * bright - dark * dark;
        q = rising ? 64 * (2000 - dark * dark) / span : 64 * (bright * bright - 2000) / span;
        if (q == offset) begin
          first = rising ? dark : bright;
          second = rising ? bright : dark;
          return;
        end
      end
    end
    fail($sformatf("no pixel pair gives offset %0d", offset));
  endtask

  // Column x of one image: dark, a rising edge in interval rise, bright, a falling edge in interval fall, dark
  task automatic draw_edge_column(input int plane, input int slot, input int x, input int rise, input int rise_offset,
                                  input int fall, input int fall_offset);
    int rise_dark, rise_bright, fall_bright, fall_dark;
    crossing_pixels(1, rise_offset, rise_dark, rise_bright);
    crossing_pixels(0, fall_offset, fall_bright, fall_dark);
    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      int level;
      level = (y < rise) ? 20 : (y == rise) ? rise_dark : (y == rise + 1) ? rise_bright : (y < fall) ? 100
            : (y == fall) ? fall_bright : (y == fall + 1) ? fall_dark : 20;
      tiles[plane][slot][y][x] = 8'(level);
    end
  endtask

  // The column edges that draw_edge_column meant, as the model finds them
  task automatic check_column_edges(input int plane, input int slot, input int x, input int rise, input int fall);
    image_t image;
    edges_t found;
    model_image(tiles[plane][slot], setups[0], image);
    found = find_edges(image, 1'b1, 5'(x), 2000);
    if (found.count != 2 || found.position[0] != rise || found.position[1] != fall) begin
      fail($sformatf("stimulus: column %0d of plane %0d has %0d edges, not %0d and %0d", x, plane, found.count, rise,
                     fall));
    end
  endtask

  // Every column has a captured edge at 702 and a reference edge at 706, then a falling pair at 959 and 962
  task automatic test_column_carry();
    int site;
    int reference_column [40];
    int captured_column [40];
    square_settings(setups[0], 0);
    bring_up(0, 1);

    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++) begin
      reference_column[n] = (n < 11) ? 0 : (n == 11) ? 40 : (n < 15) ? 120 : (n == 15) ? 45 : (n == 16) ? 35 : 0;
      captured_column[n] = (n < 10) ? 0 : (n == 10) ? 21 : (n < 14) ? 45 : (n == 14) ? 78 : (n == 15) ? 44 : 0;
    end
    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 40; x++) begin
        tiles[0][0][y][x] = 8'(reference_column[y]);
        tiles[0][1][y][x] = 8'(captured_column[y]);
      end
    end

    // W = 4 pairs both, worst -4 on column 0; with the images swapped and W = 3 only the falling pair is left,
    // and its EPE of 3 sits exactly at L = 3
    send_worked(0, 1, 0, {10'd0, 10'd0, 11'd706, 5'd0, 1'b1, 7'h7C, 2'b00, 1'b1, 1'b1, 16'd0}, site);
    wait_records(23000);
    reg_write(CONTOUR, WINDOW, 3);
    setups[0].window = 6'd3;
    send_worked(1, 0, 0, {10'd32, 10'd32, 11'd959, 5'd0, 1'b1, 7'd3, 2'b00, 1'b0, 1'b1, 16'd0}, site);
    wait_records(23000);

    // The same site fails on EPE against the even limit L = 2. L is read at three spacings, so that two of
    // the reads fall an odd number of cycles apart.
    reg_write(CONTOUR, EPE_LIMIT, 2);
    setups[0].epe_limit = 6'd2;
    /* verilator unroll_disable */
    for (int delay = 0; delay < 3; delay++) begin
      repeat (delay) @(negedge clk);
      reg_expect(CONTOUR, EPE_LIMIT, 2, "EPE_LIMIT");
    end
    send_worked(1, 0, 0, {10'd32, 10'd32, 11'd959, 5'd0, 1'b1, 7'd3, 2'b00, 1'b1, 1'b1, 16'd0}, site);
    wait_records(23000);

    // Distinct columns. In column x one image rises in the last interval of a block and the other in the first
    // interval of the next, so the lower edge is carried. The block, the image carried and both offsets
    // change from column to column, and in the second site every fourth column carries nothing, so a carry
    // that reaches a neighbour's column leaves a missing and an extra edge.
    /* verilator unroll_disable */
    for (int variant = 0; variant < 2; variant++) begin
      int window;
      window = variant ? 40 : 24;
      fill_tile(0, 2 + variant, 20);
      fill_tile(1, 2 + variant, 20);
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        int block, low, high, fall, fall_ref, fall_cap;
        bit reference_low, carried;
        block = variant ? (5 * x + 3) % 7 : x % 7;
        reference_low = variant ? (x % 3 != 0) : (x % 2 == 1);
        carried = !(variant && x % 4 == 1);
        low = variant ? 30 + (11 * x) % 34 : 48 + (5 * x) % 16;
        high = (7 * x) % (low - 64 + window + 1);
        fall = 4 * block + 5;
        fall_ref = 10 + (7 * x) % 20;
        fall_cap = fall_ref + x % 5 - 2;
        if (!carried) low = high + 5;
        draw_edge_column(0, 2 + variant, x, (reference_low && carried) ? 4 * block + 2 : 4 * block + 3,
                         reference_low ? low : high, fall, fall_ref);
        draw_edge_column(1, 2 + variant, x, (!reference_low && carried) ? 4 * block + 2 : 4 * block + 3,
                         reference_low ? high : low, fall, fall_cap);
        check_column_edges(0, 2 + variant, x, (reference_low && carried) ? 64 * (4 * block + 2) + low
                           : 64 * (4 * block + 3) + (reference_low ? low : high), 64 * fall + fall_ref);
        check_column_edges(1, 2 + variant, x, (!reference_low && carried) ? 64 * (4 * block + 2) + low
                           : 64 * (4 * block + 3) + (reference_low ? high : low), 64 * fall + fall_cap);
      end
      setups[0].window = 6'(window);
      setups[0].epe_limit = 6'(window - 3);
      reg_write(CONTOUR, WINDOW, window);
      reg_write(CONTOUR, EPE_LIMIT, window - 3);
      send_clean(2 + variant, 0, site);
      wait_records(23000);
    end
  endtask

  // Dark against bright, samples exactly at T, a checkerboard against its inverse, saturating sums and
  // weights with many bits set
  task automatic test_extremes();
    int levels [6] = '{0, 50, 99, 100, 101, 200};
    square_settings(setups[0], 40);
    setups[0].threshold = 16'd10000;
    setups[0].window = 6'd63;
    setups[0].epe_limit = 6'd20;
    bring_up(0, 1);
    reg_write(TOP, CTRL, 1);

    fill_tile(0, 0, 0);
    fill_tile(1, 0, 255);
    held_site(0, 0);
    check_images(0, 0);

    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 40; x++) begin
        tiles[0][1][y][x] = 8'(levels[$urandom_range(5)]);
        tiles[1][1][y][x] = ($urandom_range(3) == 0) ? 8'(levels[$urandom_range(5)]) : tiles[0][1][y][x];
        tiles[0][2][y][x] = ((x + y) % 2 == 0) ? 8'd255 : 8'd0;
        tiles[1][2][y][x] = ~tiles[0][2][y][x];
      end
    end
    held_site(1, 0);
    check_images(1, 0);
    held_site(2, 0);

    // Taps of 300 clamp at +32767 above p = 109, the -32768 taps give m = 2^31, u_conv3 rounds -p / 2
    // toward minus infinity, and the four intensities add past 65,535 wherever the tile is not dark
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      zero_kernel(setups[1].kernel[p]);
    end
    setups[1].kernel[0][0] = {16'd300, 16'd300};
    setups[1].kernel[1][10] = {16'd100, 16'd0};
    setups[1].kernel[2][20] = {16'h8000, 16'h8000};
    setups[1].kernel[3][30] = {16'h0000, 16'hFF00};
    setups[1].weight = '{16'd4, 16'd1, 16'd1, 16'd65535};
    setups[1].shift = '{5'd0, 5'd0, 5'd0, 5'd9};
    setups[1].threshold = 16'd60000;
    setups[1].window = 6'd63;
    setups[1].epe_limit = 6'd20;
    configure(1);
    /* verilator unroll_disable */
    for (int y = 0; y < 40; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 40; x++) begin
        tiles[0][3][y][x] = ((x / 8 + y / 8) % 3 == 0) ? 8'd0 : 8'((7 * x + 3 * y) % 256);
        tiles[1][3][y][x] = ((x / 8 + y / 8) % 3 == 0) ? 8'd0 : 8'((7 * x + 3 * y + 5) % 256);
      end
    end
    held_site(3, 1);
    check_images(3, 1);

    // A real and an imaginary tap on different pixels in each partition, so that every bit of m changes,
    // and weights with many bits set; I is about 1.14 p * p
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      zero_kernel(setups[2].kernel[p]);
    end
    setups[2].kernel[0][0] = 32'h0000_0001;
    setups[2].kernel[0][10] = 32'h0001_0000;
    setups[2].kernel[1][21] = 32'h0000_0008;
    setups[2].kernel[1][31] = 32'h0008_0000;
    setups[2].kernel[2][46] = 32'h0000_FFFD;
    setups[2].kernel[2][56] = 32'h0005_0000;
    setups[2].kernel[3][80] = 32'h0000_FFFF;
    setups[2].kernel[3][70] = 32'hFFFF_0000;
    setups[2].weight = '{16'h5B5B, 16'h0F3C, 16'h0333, 16'h1B6D};
    setups[2].shift = '{5'd0, 5'd3, 5'd1, 5'd0};
    setups[2].threshold = 16'd16000;
    setups[2].window = 6'd20;
    setups[2].epe_limit = 6'd6;
    configure(2);
    random_tile(0, 4);
    random_tile(1, 4);
    held_site(4, 2);
    check_stores(4, 2);
    check_tile_banks(4);
  endtask

  // A stale captured frame whose tag lies exactly 32,768 from the reference's. The captured tag counts as the
  // older, so that frame is dropped as a tag mismatch and the reference beat meets the next captured frame,
  // here a short pair that makes a frame error.
  task automatic send_far_captured();
    int site;
    logic [15:0] tag;
    random_tile(0, 7);
    random_tile(1, 7);
    site = site_count++;
    tag = tag_of(site);
    expect_error(tag + 16'h8000, 0, 1, site);
    expect_error(tag, 1, 0, site);
    push_frame(1, 1, 7, tag + 16'h8000, 200, 199, 0, site);
    push_frame(0, 0, 7, tag, 8, 7, 0, site);
    push_frame(1, 1, 7, tag, 8, 7, 0, site);
  endtask

  // Frame of one or two beats without tlast on one input only, followed on both inputs by two clean sites, or by a
  // one-beat pair with tlast and one clean site. When the tag check drops the lost frame, the dropping input
  // already holds the first beats of its next frame behind it, and it must keep them. The case starts idle with
  // nothing queued, so that both next frames are offered together.
  task automatic short_frame_lost(input int source, input int beats, input bit short_next);
    int site;
    logic [31:0] sites, errors;
    string what;
    what = $sformatf("a %0d-beat %s frame without tlast%s", beats, source ? "captured" : "reference",
                     short_next ? " and a one-beat pair" : "");
    if (tile_beats[0].size() != 0 || tile_beats[1].size() != 0) fail($sformatf("beats still queued before %s", what));
    gap_percent = '{0, 0};
    wait_idle(1000);
    reg_read(TOP, SITES, sites);
    reg_read(TOP, ERRORS, errors);

    send_skipped(source, beats, -1);
    if (short_next) send_error(1, 0, 1, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 2 - int'(short_next); k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end
    wait_records(3 * 23000);
    reg_expect(TOP, SITES, sites + 3, $sformatf("SITES after %s", what));
    reg_expect(TOP, ERRORS, errors + 1 + 32'(short_next), $sformatf("ERRORS after %s", what));
  endtask

  // Ways for the two inputs to lose step, each costing one or two error records, with whole sites after it.
  // The tags pass FFFF to 0000 at the stray tlast, where FFFF is the older.
  task automatic test_tag_resync();
    int site;
    logic [15:0] tag;
    standard_settings(setups[0]);
    gap_percent = '{5, 5};
    tag_base = 16'hFFFA;
    bring_up(0, 1);

    // Tags FFFA and 7FFA, the captured one numerically lower
    send_far_captured();
    wait_records(2000);

    // Core reset while the reference input holds a site's last beat and the captured one is still to come.
    // That captured beat then meets the next site's first reference beat.
    feature_site(0);
    site = site_count++;
    tag = tag_of(site);
    push_frame(0, 0, 0, tag, 200, 199, 1, site);
    push_beats(1, 1, 0, tag, 0, 199, 199, 0, site);
    wait_beats(0, site, 200, 5000);
    wait_beats(1, site, 199, 5000);
    repeat (20) @(posedge clk);
    pulse_reset(4);
    push_beats(1, 1, 0, tag, 199, 200, 199, 0, site);
    expect_error(tag, 0, 1, site);
    /* verilator unroll_disable */
    for (int k = 1; k < 4; k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end
    reg_expect(TOP, CTRL, 1, "CTRL after reset");
    write_controls(0);
    reg_write(TOP, CTRL, 0);
    wait_records(4 * 23000);

    // Stray tlast at beat 100 of a reference frame. The rest of that frame meets the next captured frame.
    feature_site(4);
    site = site_count++;
    tag = tag_of(site);
    expect_error(tag, 1, 0, site);
    expect_error(tag, 0, 1, site);
    push_beats(0, 0, 4, tag, 0, 101, 100, 0, site);
    push_beats(0, 0, 4, tag, 101, 200, 199, 0, site);
    push_frame(1, 1, 4, tag, 200, 199, 0, site);
    /* verilator unroll_disable */
    for (int k = 5; k < 7; k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end
    wait_records(3 * 23000);

    // Reference frame without tlast, sent again under the next tag
    feature_site(7);
    site = site_count++;
    tag = tag_of(site);
    expect_error(tag, 1, 0, site);
    push_frame(0, 0, 7, tag, 200, -1, 0, site);
    push_frame(1, 1, 7, tag, 200, 199, 0, site);
    send_clean(7, 0, site);
    feature_site(0);
    send_clean(0, 0, site);
    wait_records(3 * 23000);
    reg_expect(TOP, SITES, 11, "SITES");
    reg_expect(TOP, ERRORS, 4, "ERRORS");

    // Tags 0005 and 8005, the captured one numerically higher
    send_far_captured();
    wait_records(2000);
    reg_expect(TOP, SITES, 13, "SITES after the far tags");
    reg_expect(TOP, ERRORS, 6, "ERRORS after the far tags");

    // One-beat captured frame kept whole at a tag mismatch
    // Gaps are turned off, so that the next frames' first beats wait at the ports when each load opens. The kept
    // frame must close with the reference's one-beat frame, and both clean sites after it must be evaluated.
    gap_percent = '{0, 0};
    send_skipped(0, 200, 199);
    send_error(1, 0, 1, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      feature_site(k);
      send_clean(k, 0, site);
    end
    wait_records(3 * 23000);
    reg_expect(TOP, SITES, 17, "SITES after the kept one-beat frame");
    reg_expect(TOP, ERRORS, 8, "ERRORS after the kept one-beat frame");

    // Short frames lost on one input
    short_frame_lost(0, 1, 0);
    short_frame_lost(0, 2, 0);
    short_frame_lost(1, 1, 0);
    short_frame_lost(1, 2, 0);
    short_frame_lost(0, 1, 1);
  endtask

  // Border sites are drawn as intensities, with tap (4, 4) of u_conv0 alone and w = 500, so that sample
  // (x, y) is floor(p * p * 500 / 2^16) of tile pixel (x + 4, y + 4). With T = 100 a line that starts 90, 200
  // has a rising edge at 5, and 0, 403 or 0, 400 put it at 15 or 16. A line that ends 200, 90 has a falling
  // edge at 1978, and 428, 0 or 400, 0 put it at 1969 or 1968. A line that starts or ends at 109 has no
  // edge there. Shape 0 is the specification's example, 1 and 2 add four lines just inside the limit of
  // W = 16 and four on it, and 3 has an edge at both ends. Shape 4 stays clear of the ends. Its rising edge
  // at 173 ends on 104 at n = 3, where T's high byte matches and the low bytes decide, and its falling edge
  // from 115 to 51 divides exactly, to offset 15 at 1039. The captured line falls to 68 instead, at 1044.
  function automatic int border_level(input int shape, input bit captured, input int line, input int n);
    case (shape)
      0: begin
        return (n == 0) ? (captured ? 109 : 90) : 200;
      end
      1: begin
        if (captured || line < 24) return (n == 0) ? (captured ? 109 : 90) : 200;
        return (n == 0) ? 0 : (line < 28) ? 403 : 400;
      end
      2: begin
        if (!captured) return (n == 31) ? 109 : 200;
        if (n < 30) return 200;
        if (line < 24) return (n == 30) ? 200 : 90;
        if (line < 28) return (n == 30) ? 428 : 0;
        return (n == 30) ? 400 : 0;
      end
      4: begin
        if (n < 3) return 90;
        if (n == 3) return 104;
        if (n < 16) return 200;
        if (n == 16) return 115;
        return (n == 17 && captured) ? 68 : 51;
      end
      default: begin
        return (n == 0) ? (captured ? 109 : 90) : (n == 31) ? (captured ? 90 : 109) : 200;
      end
    endcase
  endfunction

  // Lines are rows, or columns when transposed
  task automatic draw_border(input int slot, input int shape, input bit captured, input bit transpose);
    random_tile(0, slot);
    /* verilator unroll_disable */
    for (int line = 0; line < 32; line++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 32; n++) begin
        int level;
        int pixel;
        level = border_level(shape, captured, line, n);
        pixel = -1;
        /* verilator unroll_disable */
        for (int p = 255; p >= 0; p--) begin
          if ((p * p * 500) >> 16 == level) pixel = p;
        end
        if (pixel < 0) fail($sformatf("no pixel gives intensity %0d", level));
        if (transpose) begin
          tiles[0][slot][n + 4][line + 4] = 8'(pixel);
        end else begin
          tiles[0][slot][line + 4][n + 4] = 8'(pixel);
        end
      end
    end
  endtask

  task automatic test_border();
    int site;
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      zero_kernel(setups[0].kernel[p]);
    end
    setups[0].kernel[0][40] = 32'd1;
    setups[0].weight = '{16'd500, 16'd0, 16'd0, 16'd0};
    setups[0].shift = '{5'd0, 5'd0, 5'd0, 5'd0};
    setups[0].threshold = 16'd100;
    setups[0].window = 6'd16;
    setups[0].epe_limit = 6'd8;
    bring_up(0, 1);

    // Reference edges at 5 on every row and no captured edge in the image: nothing is counted
    draw_border(0, 0, 0, 0);
    draw_border(1, 0, 1, 0);
    send_worked(0, 1, 0, 64'd0, site);

    // Captured edges near the right end of the rows, then the top and bottom ends of the columns
    draw_border(0, 2, 0, 0);
    draw_border(1, 2, 1, 0);
    send_worked(0, 1, 0, {10'd4, 10'd0, 11'd0, 5'd0, 1'b0, 7'd0, 2'b00, 1'b0, 1'b1, 16'd0}, site);
    draw_border(0, 1, 0, 1);
    draw_border(1, 1, 1, 1);
    send_worked(0, 1, 0, {10'd0, 10'd4, 11'd0, 5'd0, 1'b0, 7'd0, 2'b00, 1'b0, 1'b1, 16'd0}, site);
    draw_border(0, 2, 0, 1);
    draw_border(1, 2, 1, 1);
    send_worked(0, 1, 0, {10'd4, 10'd0, 11'd0, 5'd0, 1'b0, 7'd0, 2'b00, 1'b0, 1'b1, 16'd0}, site);
    wait_records(4 * 23000);

    // Both edges of every row pair, and the worst EPE is 5 at row 0's exact crossing
    draw_border(0, 4, 0, 0);
    draw_border(1, 4, 1, 0);
    send_worked(0, 1, 0, {10'd0, 10'd0, 11'd1039, 5'd0, 1'b0, 7'd5, 2'b00, 1'b0, 1'b0, 16'd0}, site);
    wait_records(23000);

    // With W = 0 every unpaired edge counts, here one at each end of every row
    reg_write(CONTOUR, WINDOW, 0);
    setups[0].window = 6'd0;
    draw_border(0, 3, 0, 0);
    draw_border(1, 3, 1, 0);
    send_worked(0, 1, 0, {10'd32, 10'd32, 11'd0, 5'd0, 1'b0, 7'd0, 2'b00, 1'b0, 1'b1, 16'd0}, site);
    wait_records(23000);
  endtask

  // Posedges from reg_req to reg_ack for one access
  task automatic ack_latency(input bit write, input logic [15:0] address, input logic [31:0] data, output int edges);
    logic [31:0] read_data;
    reg_start(write, address, data);
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
      if (edges > 400) fail($sformatf("no reg_ack for address %04h", address));
    end while (!reg_ack);
    reg_finish(write, read_data);
    $display("reg_ack %0d edges after reg_req for %04h", edges, address);
  endtask

  // Raise a request, then start a reset so that it reaches the logic a given number of edges later. reg_ack
  // must not show before that, and reg_req stays up through the reset.
  task automatic request_into_reset(input logic [15:0] address, input logic [31:0] data, input int edges,
                                    input int length);
    reg_start(1, address, data);
    /* verilator unroll_disable */
    for (int k = 0; k < edges - 2; k++) begin
      @(negedge clk);
      if (reg_ack) fail($sformatf("reg_ack for %04h came before the reset", address));
    end
    rst_n = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      if (reg_ack && k < 2) fail($sformatf("reg_ack for %04h came before the reset", address));
    end
    rst_n = 1;
  endtask

  // An access raised in the first cycle after a reset of a given length ends. A late release reaches the
  // pin just after a rising edge, so the reset ends an edge later.
  task automatic access_after_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    input int length, input bit late, output logic [31:0] read_data);
    @(negedge clk);
    rst_n = 0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_busy = 1;
    repeat (length) @(negedge clk);
    if (late) begin
      @(posedge clk);
      #0.1 rst_n = 1;
    end else begin
      rst_n = 1;
    end
    do begin
      @(negedge clk);
    end while (core_in_reset);
    reg_req = 1;
    reg_finish(write, read_data);
  endtask

  task automatic test_reset_release();
    logic [31:0] data;
    int edges;
    int releases;
    standard_settings(setups[0]);
    strm_valid_percent = 100;

    // Stream releases caught at the first edge and, late, at the second, with a word at every edge from the
    // fifth after the release
    strm_late_percent = 0;
    wait (strm_releases == 1);
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      repeat (20) @(posedge strm_clk);
      strm_late_percent = 100 * (k % 2);
      releases = strm_releases;
      strm_reset_request = 2 + k;
      wait (strm_releases > releases);
    end
    repeat (12) @(posedge strm_clk);
    if (strm_late_releases != 3) fail($sformatf("%0d late stream releases, expected 3", strm_late_releases));

    bring_up(0, 0);
    reg_write(TOP, CTRL, 1);

    // A write of 0 to CTRL done and acknowledged in the cycle in which the reset arrives, so that reg_ack never
    // shows. It must be refused after the reset and not repeated, so hold stays set.
    ack_latency(1, address_of(TOP, CTRL), 1, edges);
    request_into_reset(address_of(TOP, CTRL), 0, edges, 6);
    reg_finish(1, data);
    clear_refused("a CTRL write acknowledged into a reset");
    reg_expect(TOP, CTRL, 1, "CTRL after a write of 0 acknowledged into a reset");

    // THRESHOLD writes cut by a reset on their way over the cfg link, and one whose reg_ack is up when the
    // reset starts. None may land after the reset.
    ack_latency(1, address_of(CONTOUR, THRESHOLD), 32'h0123, edges);
    /* verilator unroll_disable */
    for (int early = 3; early <= 6; early += 3) begin
      request_into_reset(address_of(CONTOUR, THRESHOLD), 32'h0ABC, edges - early, 3);
      reg_finish(1, data);
      clear_refused($sformatf("a THRESHOLD write cut %0d cycles before its reg_ack", early));
      reg_expect(CONTOUR, THRESHOLD, 0, "THRESHOLD after a write cut by a reset");
    end
    reg_start(1, address_of(CONTOUR, THRESHOLD), 32'h0DEF);
    wait (reg_ack);
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    reg_finish(1, data);
    clear_refused("a THRESHOLD write acknowledged into a reset");
    reg_expect(CONTOUR, THRESHOLD, 0, "THRESHOLD after a write acknowledged into a reset");
    reg_expect(TOP, CTRL, 1, "CTRL after the THRESHOLD writes");

    // Accesses raised in the first cycle after a reset ends are served: a write after four cycles of reset,
    // a read after one, and a write after a late release
    access_after_reset(1, address_of(CONTOUR, THRESHOLD), 32'h1234, 4, 0, data);
    reg_expect(CONTOUR, THRESHOLD, 32'h1234, "THRESHOLD written in the first cycle after a reset");
    reg_expect(TOP, STATUS, 1, "STATUS after the write in the first cycle");
    access_after_reset(0, address_of(TOP, ID), 0, 1, 0, data);
    if (data !== IDENTITY) fail($sformatf("ID read in the first cycle after a reset gives %08h", data));
    reg_expect(TOP, STATUS, 1, "STATUS after the read in the first cycle");
    access_after_reset(1, address_of(CONTOUR, THRESHOLD), 32'h4321, 3, 1, data);
    reg_expect(CONTOUR, THRESHOLD, 32'h4321, "THRESHOLD written in the first cycle after a late reset release");
    reg_expect(TOP, STATUS, 1, "STATUS after the write that follows a late release");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tag_base = 16'($urandom);
    case (test_name)
      "workload": watchdog_cycles = 90000;
      "framing": watchdog_cycles = 270000;
      "backpressure": watchdog_cycles = 70000;
      "config": watchdog_cycles = 170000;
      "core_reset": watchdog_cycles = 90000;
      "stream_reset": watchdog_cycles = 40000;
      "gate_drain": watchdog_cycles = 60000;
      "column_carry": watchdog_cycles = 135000;
      "extremes": watchdog_cycles = 170000;
      "tag_resync": watchdog_cycles = 400000;
      "border": watchdog_cycles = 160000;
      "reset_release": watchdog_cycles = 20000;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    case (test_name)
      "workload": test_workload();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "config": test_config();
      "core_reset": test_core_reset();
      "stream_reset": test_stream_reset();
      "gate_drain": test_gate_drain();
      "column_carry": test_column_carry();
      "extremes": test_extremes();
      "tag_resync": test_tag_resync();
      "border": test_border();
      "reset_release": test_reset_release();
      default: ;
    endcase
    repeat (20) @(posedge clk);
    if (expected_records.size() != 0) fail($sformatf("%0d records never came", expected_records.size()));
    if (!strm_checks || strm_words == 0) fail("no stream word was checked");
    $display("%0d records checked, %0d stream words checked, %0d clk cycles", records_total, strm_words, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
