// Prints the reference model's results for the cases in cases.hex
module model_harness;
  import civet_model_pkg::*;

  localparam int CASE_WORDS = 4 * 81 + 13 + 3200;
  localparam int MAX_CASES = 1000;

  logic [31:0] words [0:MAX_CASES * CASE_WORDS];

  // Pixel loops are flat so that they stay above the unroll count
  task automatic print_image(input int number, input string label, input image_t image);
    string text;
    text = "";
    for (int pixel = 0; pixel < 1024; pixel++) begin
      text = {text, $sformatf("%04x", image[pixel / 32][pixel % 32])};
    end
    $display("CASE %0d %s %s", number, label, text);
  endtask

  initial begin
    tile_t ref_tile;
    tile_t cap_tile;
    settings_t settings;
    image_t ref_image;
    image_t cap_image;
    kernel_t probe_kernel;
    image_t probe_image;
    edges_t probe;
    image_t border_image;
    grade_t border_grade;
    int cases;
    int base;

    // Magnitude example, re 1000 and im -2000 at pixel (0, 0)
    for (int pixel = 0; pixel < 1600; pixel++) begin
      ref_tile[pixel / 40][pixel % 40] = 8'd0;
    end
    ref_tile[0][0] = 8'd100;
    for (int t = 0; t < 81; t++) begin
      probe_kernel[t] = 32'd0;
    end
    probe_kernel[0] = {-16'sd20, 16'sd10};
    model_intensity(ref_tile, probe_kernel, 16'h4000, 5'd2, probe_image);
    $display("EXAMPLE magnitude s2 %0d", probe_image[0][0]);
    model_intensity(ref_tile, probe_kernel, 16'h4000, 5'd4, probe_image);
    $display("EXAMPLE magnitude s4 %0d", probe_image[0][0]);

    // Edge example, a 100 at n = 3, b 300 at n = 4, T 250
    for (int pixel = 0; pixel < 1024; pixel++) begin
      probe_image[pixel / 32][pixel % 32] = (pixel % 32 < 4) ? 16'd100 : 16'd300;
    end
    probe = find_edges(probe_image, 1'b0, 5'd0, 250);
    $display("EXAMPLE edge count %0d", probe.count);
    $display("EXAMPLE edge position %0d", probe.position[0]);
    $display("EXAMPLE edge rising %0d", probe.rising[0]);

    // Border example, T 100, a reference row that starts 90, 200 and a captured row with no crossing
    for (int pixel = 0; pixel < 1024; pixel++) begin
      probe_image[pixel / 32][pixel % 32] = (pixel % 32 == 0) ? 16'd90 : 16'd200;
      border_image[pixel / 32][pixel % 32] = (pixel % 32 == 0) ? 16'd109 : 16'd200;
    end
    probe = find_edges(probe_image, 1'b0, 5'd0, 100);
    $display("EXAMPLE border position %0d", probe.position[0]);
    for (int window = 0; window <= 16; window += 16) begin
      border_grade = '{default: 0};
      pair_line(probe, find_edges(border_image, 1'b0, 5'd0, 100), window, 1'b0, 5'd0, border_grade);
      $display("EXAMPLE border missing w%0d %0d", window, border_grade.missing);
    end

    // Generated cases
    $readmemh("cases.hex", words);
    cases = int'(words[0]);
    for (int number = 0; number < cases; number++) begin
      base = 1 + number * CASE_WORDS;
      for (int word = 0; word < 4 * 81; word++) begin
        settings.kernel[word / 81][word % 81] = words[base + word];
      end
      base += 4 * 81;
      for (int unit = 0; unit < 4; unit++) begin
        settings.weight[unit] = words[base + unit][15:0];
        settings.shift[unit] = words[base + 4 + unit][4:0];
      end
      settings.threshold = words[base + 8][15:0];
      settings.window = words[base + 9][5:0];
      settings.epe_limit = words[base + 10][5:0];
      for (int pixel = 0; pixel < 1600; pixel++) begin
        ref_tile[pixel / 40][pixel % 40] = words[base + 13 + pixel][7:0];
        cap_tile[pixel / 40][pixel % 40] = words[base + 13 + 1600 + pixel][7:0];
      end

      model_image(ref_tile, settings, ref_image);
      model_image(cap_tile, settings, cap_image);
      print_image(number, "REF", ref_image);
      print_image(number, "CAP", cap_image);
      $display("CASE %0d SITE %016x", number, model_site(ref_tile, cap_tile, settings));
      $display("CASE %0d RECORD %016x", number,
               model_record(ref_tile, cap_tile, settings, words[base + 11][15:0], words[base + 12][1:0]));
    end
    $finish;
  end
endmodule
