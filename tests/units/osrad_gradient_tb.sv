module osrad_gradient_tb;
  import osrad_pkg::*;

  logic               clk = 1'b0;
  logic [8:0][15:0]   window;
  logic signed [15:0] gx;
  logic signed [15:0] gy;

  osrad_gradient dut (.*);

  always #5 clk = ~clk;

  // random source, the same in every simulator
  int unsigned state = 32'h2545f491;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(int n);
    return int'(next_random() % n);
  endfunction

  function automatic logic [15:0] random_sample(int pattern);
    case (pattern)
      0: return 16'(next_random());
      1: return (below(2) != 0) ? 16'hffff : 16'h0000;
      2: return 16'(below(16));
      default: return 16'(16'hfff0 + below(16));
    endcase
  endfunction

  // one entry per step
  logic [8:0][15:0] step_window [$];
  logic [15:0]      step_gx [$];
  logic [15:0]      step_gy [$];
  int               step_line [$];

  function automatic logic [15:0] shift_down(longint v);
    return 16'(v >>> 3);
  endfunction

  task automatic add_reference(logic [8:0][15:0] w);
    longint sx;
    longint sy;
    sx = longint'(w[2]) + 2 * longint'(w[5]) + longint'(w[8]) - longint'(w[0]) - 2 * longint'(w[3]) - longint'(w[6]);
    sy = longint'(w[6]) + 2 * longint'(w[7]) + longint'(w[8]) - longint'(w[0]) - 2 * longint'(w[1]) - longint'(w[2]);
    step_window.push_back(w);
    step_gx.push_back(shift_down(sx));
    step_gy.push_back(shift_down(sy));
    step_line.push_back(0);
  endtask

  // model vectors: nine window samples, then gx and gy
  task automatic read_vectors(string path);
    int fd;
    int line;
    int count;
    string header;
    logic [15:0] v [11];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "osrad_gradient_tb: FAIL, cannot open %s", path);
    end
    count = $fgets(header, fd);
    line = 1;
    while (!$feof(fd)) begin
      logic [8:0][15:0] w;
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h\n",
                      v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10]);
      line++;
      if (count <= 0) begin
        continue;
      end
      if (count != 11) begin
        $fatal(1, "osrad_gradient_tb: FAIL, %s line %0d has %0d fields", path, line, count);
      end
      for (int k = 0; k < 9; k++) begin
        w[k] = v[k];
      end
      step_window.push_back(w);
      step_gx.push_back(v[9]);
      step_gy.push_back(v[10]);
      step_line.push_back(line);
    end
    $fclose(fd);
  endtask

  int errors = 0;
  int checked = 0;

  task automatic compare(int n);
    checked++;
    if (gx !== step_gx[n] || gy !== step_gy[n]) begin
      errors++;
      if (errors <= 10) begin
        $error("step %0d, %s, window %h: got gx %h gy %h, expected gx %h gy %h",
               n, (step_line[n] > 0) ? $sformatf("model vector line %0d", step_line[n]) : "own window",
               step_window[n], gx, gy, step_gx[n], step_gy[n]);
      end
    end
  endtask

  initial begin
    string path;
    int seed;
    int total;
    int vectors;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units/gradient.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'(seed) ^ 32'h2545f491;
    end

    read_vectors(path);
    vectors = step_window.size();
    if (vectors == 0) begin
      $fatal(1, "osrad_gradient_tb: FAIL, no vectors in %s", path);
    end

    // own windows: each sample alone at full scale, then random patterns
    for (int k = 0; k < 9; k++) begin
      logic [8:0][15:0] w;
      w = '0;
      w[k] = 16'hffff;
      add_reference(w);
      w = '1;
      w[k] = 16'h0000;
      add_reference(w);
    end
    for (int k = 0; k < 4000; k++) begin
      logic [8:0][15:0] w;
      int pattern;
      pattern = below(4);
      for (int i = 0; i < 9; i++) begin
        w[i] = random_sample(pattern);
      end
      add_reference(w);
    end

    total = step_window.size();
    window = step_window[0];
    for (int n = 1; n < total + LAT_GRADIENT; n++) begin
      @(posedge clk);
      #1;
      if (n - LAT_GRADIENT >= 0) begin
        compare(n - LAT_GRADIENT);
      end
      if (n < total) begin
        window = step_window[n];
      end
    end

    if (errors != 0 || checked != total) begin
      $fatal(1, "osrad_gradient_tb: FAIL, %0d errors in %0d windows", errors, checked);
    end
    $display("osrad_gradient_tb: PASS, %0d windows checked, %0d of them model vectors", checked, vectors);
    $finish;
  end

endmodule
