module osrad_speckle_tb;
  import osrad_pkg::*;

  localparam int CAPACITY = 65536;

  logic        clk = 1'b0;
  logic [33:0] j11 = '0;
  logic [33:0] j22 = '0;
  logic [15:0] centre = '0;
  logic [31:0] q4 = '0;
  logic [32:0] k = '0;
  logic [9:0]  c1;

  osrad_speckle dut (
    .clk(clk),
    .j11(j11),
    .j22(j22),
    .centre(centre),
    .q4(q4),
    .k(k),
    .c1(c1)
  );

  // qv is checked where the ratio divider delivers it
  int ratio_at;

  always #5 clk = ~clk;

  logic [33:0] vector_j11 [CAPACITY];
  logic [33:0] vector_j22 [CAPACITY];
  logic [15:0] vector_centre [CAPACITY];
  logic [15:0] vector_scale [CAPACITY];
  logic [15:0] vector_ratio [CAPACITY];
  logic [9:0]  vector_c1 [CAPACITY];
  int          count = 0;
  int          errors = 0;

  // vectors
  task automatic load(input string path);
    int    file;
    int    fields;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (count == CAPACITY) begin
        $fatal(1, "more than %0d vectors in %s", CAPACITY, path);
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", vector_j11[count], vector_j22[count], vector_centre[count],
                       vector_scale[count], vector_ratio[count], vector_c1[count]);
      if (fields != 6) begin
        $fatal(1, "unreadable line in %s: %s", path, line);
      end
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // expected ratio and rate
  task automatic check_ratio(input int index);
    if (dut.ratio !== vector_ratio[index]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH vector %0d: J11 %h J22 %h Ic %h Qv %h gives qv %h, expected %h", index,
                 vector_j11[index], vector_j22[index], vector_centre[index], vector_scale[index], dut.ratio,
                 vector_ratio[index]);
      end
    end
  endtask

  task automatic check_rate(input int index);
    if (c1 !== vector_c1[index]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH vector %0d: J11 %h J22 %h Ic %h Qv %h gives c1 %h, expected %h", index,
                 vector_j11[index], vector_j22[index], vector_centre[index], vector_scale[index], c1,
                 vector_c1[index]);
      end
    end
  endtask

  // vectors of one speckle scale back to back, then a drain, because q4 and k are static during a frame
  int    schedule [$];
  logic  running = 1'b0;
  int    step = 0;
  string path;

  task automatic plan();
    bit placed [CAPACITY];

    for (int first = 0; first < count; first++) begin
      if (!placed[first]) begin
        for (int index = first; index < count; index++) begin
          if (!placed[index] && vector_scale[index] == vector_scale[first]) begin
            schedule.push_back(index);
            placed[index] = 1'b1;
          end
        end
        for (int i = 0; i < LAT_SPECKLE; i++) begin
          schedule.push_back(-1);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      if (step < schedule.size() && schedule[step] >= 0) begin
        j11 <= vector_j11[schedule[step]];
        j22 <= vector_j22[schedule[step]];
        centre <= vector_centre[schedule[step]];
        q4 <= vector_scale[schedule[step]] * vector_scale[schedule[step]];
        k <= {5'd0, vector_scale[schedule[step]], 12'd0} + vector_scale[schedule[step]] * vector_scale[schedule[step]];
      end
      if (step > ratio_at && step - 1 - ratio_at < schedule.size() && schedule[step - 1 - ratio_at] >= 0) begin
        check_ratio(schedule[step - 1 - ratio_at]);
      end
      if (step > LAT_SPECKLE && schedule[step - 1 - LAT_SPECKLE] >= 0) begin
        check_rate(schedule[step - 1 - LAT_SPECKLE]);
      end
      if (step == schedule.size()) begin
        running <= 1'b0;
      end
      step <= step + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units/speckle.hex";
    end
    load(path);
    plan();
    ratio_at = dut.RATIO_AT;
    running = 1'b1;
    wait (step == schedule.size() + 1);
    $display("speckle: %0d vectors from %s in %0d steps, %0d mismatches", count, path, schedule.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("speckle: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
