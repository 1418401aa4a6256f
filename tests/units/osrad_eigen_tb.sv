module osrad_eigen_tb;
  import osrad_pkg::*;

  localparam int CAPACITY = 65536;

  logic               clk = 1'b0;
  logic        [33:0] j11 = '0;
  logic signed [34:0] j12 = '0;
  logic        [33:0] j22 = '0;
  logic        [9:0]  kappa;
  logic signed [9:0]  cosq;
  logic signed [9:0]  sinq;

  osrad_eigen dut (
    .clk(clk),
    .j11(j11),
    .j12(j12),
    .j22(j22),
    .kappa(kappa),
    .cosq(cosq),
    .sinq(sinq)
  );

  always #5 clk = ~clk;

  logic [33:0] vector_j11 [CAPACITY];
  logic [34:0] vector_j12 [CAPACITY];
  logic [33:0] vector_j22 [CAPACITY];
  logic [9:0]  vector_kappa [CAPACITY];
  logic [9:0]  vector_cosq [CAPACITY];
  logic [9:0]  vector_sinq [CAPACITY];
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
      fields = $sscanf(line, "%h %h %h %h %h %h", vector_j11[count], vector_j12[count], vector_j22[count],
                       vector_kappa[count], vector_cosq[count], vector_sinq[count]);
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

  // one expected output
  task automatic check(input int index);
    if (kappa !== vector_kappa[index] || cosq !== vector_cosq[index] || sinq !== vector_sinq[index]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH vector %0d: J11 %h J12 %h J22 %h gives kappa %h cosq %h sinq %h, expected %h %h %h",
                 index, vector_j11[index], vector_j12[index], vector_j22[index], kappa, cosq, sinq,
                 vector_kappa[index], vector_cosq[index], vector_sinq[index]);
      end
    end
  endtask

  // one vector a step, outputs compared LAT_EIGEN steps later
  logic  running = 1'b0;
  int    step = 0;
  string path;

  always @(posedge clk) begin
    if (running) begin
      if (step < count) begin
        j11 <= vector_j11[step];
        j12 <= vector_j12[step];
        j22 <= vector_j22[step];
      end
      if (step > LAT_EIGEN) begin
        check(step - 1 - LAT_EIGEN);
      end
      if (step == count + LAT_EIGEN) begin
        running <= 1'b0;
      end
      step <= step + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units/eigen.hex";
    end
    load(path);
    running = 1'b1;
    wait (step == count + LAT_EIGEN + 1);
    $display("eigen: %0d vectors from %s, %0d mismatches", count, path, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("eigen: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
