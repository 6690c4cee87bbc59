// Untimed reference model of the CIVET-AIE site evaluation
package civet_model_pkg;

  // Every loop carries unroll_disable and the larger functions no_inline_task. Without these
  // pragmas the model is inlined and unrolled into tens of megabytes of C++, and the build
  // can run out of memory.

  typedef logic [7:0] tile_t [0:39][0:39];
  typedef logic [31:0] kernel_t [0:80];
  typedef logic [15:0] image_t [0:31][0:31];

  typedef struct {
    kernel_t kernel [0:3];
    logic [15:0] weight [0:3];
    logic [4:0] shift [0:3];
    logic [15:0] threshold;
    logic [5:0] window;
    logic [5:0] epe_limit;
  } settings_t;

  // Edge list of one line
  typedef struct {
    int count;
    int position [0:30];
    bit rising [0:30];
  } edges_t;

  // Worst pair and counts of one site
  typedef struct {
    int epe;
    bit orientation;
    logic [4:0] line;
    int position;
    int missing;
    int extra;
  } grade_t;

  function automatic longint clamp16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic void model_intensity(input tile_t tile, input kernel_t kernel, input logic [15:0] weight,
                                          input logic [4:0] shift, output image_t image);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        longint real_sum;
        longint imag_sum;
        longint a;
        longint b;
        longint m;
        longint k;

        // Complex response, kernel not flipped
        real_sum = 0;
        imag_sum = 0;
        /* verilator unroll_disable */
        for (int t = 0; t < 81; t++) begin
          longint pixel;
          pixel = longint'(tile[y + t / 9][x + t % 9]);
          real_sum += pixel * longint'($signed(kernel[t][15:0]));
          imag_sum += pixel * longint'($signed(kernel[t][31:16]));
        end

        // Magnitude and weight
        a = clamp16(real_sum >>> shift);
        b = clamp16(imag_sum >>> shift);
        m = a * a + b * b;
        k = (m * longint'(weight)) >> 16;
        image[y][x] = (k > 65535) ? 16'hffff : k[15:0];
      end
    end
  endfunction

  function automatic void model_image(input tile_t tile, input settings_t settings, output image_t image);
    /* verilator no_inline_task */
    image_t partial [0:3];

    /* verilator unroll_disable */
    for (int unit = 0; unit < 4; unit++) begin
      model_intensity(tile, settings.kernel[unit], settings.weight[unit], settings.shift[unit], partial[unit]);
    end

    /* verilator unroll_disable */
    for (int y = 0; y < 32; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 32; x++) begin
        int sum;
        sum = int'(partial[0][y][x]) + int'(partial[1][y][x]) + int'(partial[2][y][x]) + int'(partial[3][y][x]);
        image[y][x] = (sum > 65535) ? 16'hffff : sum[15:0];
      end
    end
  endfunction

  // Crossings of row or column number line
  function automatic edges_t find_edges(input image_t image, input bit column, input logic [4:0] line, input int threshold);
    /* verilator no_inline_task */
    edges_t found;

    found.count = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 31; n++) begin
      int a;
      int b;
      a = column ? int'(image[n][line]) : int'(image[line][n]);
      b = column ? int'(image[n + 1][line]) : int'(image[line][n + 1]);
      if (a < threshold && b >= threshold) begin
        found.position[found.count] = 64 * n + (64 * (threshold - a)) / (b - a);
        found.rising[found.count] = 1'b1;
        found.count++;
      end else if (a >= threshold && b < threshold) begin
        found.position[found.count] = 64 * n + (64 * (a - threshold)) / (a - b);
        found.rising[found.count] = 1'b0;
        found.count++;
      end
    end
    return found;
  endfunction

  // An unpaired edge within W of either end of its line is not counted, because its partner may lie just
  // outside the image
  function automatic bit counted(input int position, input int window);
    return position >= window && position <= 1984 - window;
  endfunction

  // Merge one line's two lists into the grade
  function automatic void pair_line(input edges_t ref_edges, input edges_t cap_edges, input int window,
                                    input bit column, input logic [4:0] line, inout grade_t grade);
    /* verilator no_inline_task */
    int r;
    int c;

    r = 0;
    c = 0;
    /* verilator unroll_disable */
    while (r < ref_edges.count || c < cap_edges.count) begin
      if (r < ref_edges.count && c < cap_edges.count) begin
        int epe;
        epe = cap_edges.position[c] - ref_edges.position[r];
        if (ref_edges.rising[r] == cap_edges.rising[c] && magnitude(epe) <= window) begin
          // Lines and pairs arrive in key order, so only a strictly larger |EPE| replaces the worst
          if (magnitude(epe) > magnitude(grade.epe)) begin
            grade.epe = epe;
            grade.orientation = column;
            grade.line = line;
            grade.position = ref_edges.position[r];
          end
          r++;
          c++;
        end else if (ref_edges.position[r] <= cap_edges.position[c]) begin
          grade.missing += int'(counted(ref_edges.position[r], window));
          r++;
        end else begin
          grade.extra += int'(counted(cap_edges.position[c], window));
          c++;
        end
      end else if (r < ref_edges.count) begin
        grade.missing += int'(counted(ref_edges.position[r], window));
        r++;
      end else begin
        grade.extra += int'(counted(cap_edges.position[c], window));
        c++;
      end
    end
  endfunction

  function automatic logic [63:0] model_site(input tile_t ref_tile, input tile_t cap_tile, input settings_t settings);
    /* verilator no_inline_task */
    image_t ref_image;
    image_t cap_image;
    grade_t grade;
    logic [63:0] record;

    model_image(ref_tile, settings, ref_image);
    model_image(cap_tile, settings, cap_image);

    // Rows, then columns
    grade = '{default: 0};
    /* verilator unroll_disable */
    for (int orientation = 0; orientation < 2; orientation++) begin
      /* verilator unroll_disable */
      for (int line = 0; line < 32; line++) begin
        pair_line(find_edges(ref_image, orientation[0], line[4:0], int'(settings.threshold)),
                  find_edges(cap_image, orientation[0], line[4:0], int'(settings.threshold)),
                  int'(settings.window), orientation[0], line[4:0], grade);
      end
    end

    // Record
    record = '0;
    record[17] = magnitude(grade.epe) > int'(settings.epe_limit);
    record[16] = record[17] || grade.missing > 0 || grade.extra > 0;
    record[26:20] = grade.epe[6:0];
    record[27] = grade.orientation;
    record[32:28] = grade.line;
    record[43:33] = grade.position[10:0];
    record[53:44] = (grade.missing > 1023) ? 10'd1023 : grade.missing[9:0];
    record[63:54] = (grade.extra > 1023) ? 10'd1023 : grade.extra[9:0];
    return record;
  endfunction

  // site_err[0] is the frame error and site_err[1] the tag mismatch
  function automatic logic [63:0] model_record(input tile_t ref_tile, input tile_t cap_tile, input settings_t settings,
                                               input logic [15:0] tag, input logic [1:0] site_err);
    logic [63:0] record;

    record = (site_err == 2'b00) ? model_site(ref_tile, cap_tile, settings) : 64'd0;
    record[15:0] = tag;
    record[19:18] = site_err;
    return record;
  endfunction

endpackage
