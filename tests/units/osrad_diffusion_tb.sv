module osrad_diffusion_tb;
  import osrad_pkg::*;

  // c2 is formed in the last step, from registers loaded one step earlier
  localparam int ALONG_AT = LAT_DIFFUSION - 1;

  logic               clk = 1'b0;
  logic        [9:0]  c1 = '0;
  logic        [9:0]  kappa = '0;
  logic signed [9:0]  cosq = '0;
  logic signed [9:0]  sinq = '0;
  logic        [7:0]  coherence = '0;
  logic        [29:0] tensor;

  osrad_diffusion dut (
    .clk(clk),
    .c1(c1),
    .kappa(kappa),
    .cosq(cosq),
    .sinq(sinq),
    .coherence(coherence),
    .tensor(tensor)
  );

  always #5 clk = ~clk;

  // one step of stimulus and what it must give; a bubble has no expectations
  typedef struct {
    bit          bubble;
    int          line;
    logic [9:0]  c1;
    logic [9:0]  kappa;
    logic [7:0]  coherence;
    logic [9:0]  cosq;
    logic [9:0]  sinq;
    logic [9:0]  along;
    bit          has_tensor;
    logic [29:0] tensor;
  } slot_t;

  slot_t schedule [$];
  int    along_count = 0;
  int    tensor_count = 0;
  int    unreached = 0;
  int    errors = 0;

  function automatic slot_t bubble();
    slot_t slot;

    slot.bubble = 1'b1;
    return slot;
  endfunction

  function automatic bit next_line(input int file, input string path, output string line);
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) != "//") begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int open_vectors(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    return file;
  endfunction

  // along-edge vectors, grouped by Cc because the coherence constant is static during a frame
  task automatic load_along(input string path);
    int     file;
    string  line;
    slot_t  slots [$];
    bit     placed [$];
    logic [9:0] expected;

    file = open_vectors(path);
    while (next_line(file, path, line)) begin
      slot_t slot;

      slot.bubble = 1'b0;
      slot.line = slots.size();
      slot.cosq = '0;
      slot.sinq = '0;
      slot.has_tensor = 1'b0;
      slot.tensor = '0;
      if ($sscanf(line, "%h %h %h %h", slot.c1, slot.kappa, slot.coherence, expected) != 4) begin
        $fatal(1, "unreadable line in %s: %s", path, line);
      end
      slot.along = expected;
      slots.push_back(slot);
      placed.push_back(1'b0);
    end
    $fclose(file);
    if (slots.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    for (int first = 0; first < slots.size(); first++) begin
      if (!placed[first]) begin
        for (int index = first; index < slots.size(); index++) begin
          if (!placed[index] && slots[index].coherence == slots[first].coherence) begin
            schedule.push_back(slots[index]);
            placed[index] = 1'b1;
          end
        end
        for (int i = 0; i < LAT_DIFFUSION; i++) begin
          schedule.push_back(bubble());
        end
      end
    end
    along_count = slots.size();
  endtask

  // tensor vectors, with Cc = 64 and kappa = h chosen so that the unit forms the listed c2
  task automatic load_tensor(input string path);
    int    file;
    string line;
    int    index = 0;
    int    found;
    logic [9:0] c2;
    logic [9:0] d11;
    logic [9:0] d22;
    logic [9:0] d12;

    file = open_vectors(path);
    while (next_line(file, path, line)) begin
      slot_t slot;

      slot.bubble = 1'b0;
      slot.line = index;
      slot.coherence = 8'd64;
      slot.has_tensor = 1'b1;
      if ($sscanf(line, "%h %h %h %h %h %h %h", slot.c1, c2, slot.cosq, slot.sinq, d11, d22, d12) != 7) begin
        $fatal(1, "unreadable line in %s: %s", path, line);
      end
      index++;
      found = -1;
      for (int h = 0; h < 1024 && found < 0; h++) begin
        if (int'(slot.c1) + (1023 - int'(slot.c1)) * h / 1024 == int'(c2)) begin
          found = h;
        end
      end
      if (found < 0) begin
        unreached++;
        continue;
      end
      slot.kappa = 10'(found);
      slot.along = c2;
      slot.tensor = {d12, d22, d11};
      schedule.push_back(slot);
      tensor_count++;
    end
    $fclose(file);
    if (index == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    for (int i = 0; i < LAT_DIFFUSION; i++) begin
      schedule.push_back(bubble());
    end
  endtask

  task automatic check_along(input slot_t slot);
    if (dut.along !== slot.along) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH line %0d: c1 %h kappa %h Cc %h gives c2 %h, expected %h", slot.line, slot.c1, slot.kappa,
                 slot.coherence, dut.along, slot.along);
      end
    end
  endtask

  task automatic check_tensor(input slot_t slot);
    if (tensor !== slot.tensor) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH line %0d: c1 %h c2 %h cosq %h sinq %h gives d12 d22 d11 %h %h %h, expected %h %h %h",
                 slot.line, slot.c1, slot.along, slot.cosq, slot.sinq, tensor[29:20], tensor[19:10], tensor[9:0],
                 slot.tensor[29:20], slot.tensor[19:10], slot.tensor[9:0]);
      end
    end
  endtask

  // one slot a step
  logic  running = 1'b0;
  int    step = 0;
  string along_path;
  string tensor_path;

  always @(posedge clk) begin
    if (running) begin
      if (step < schedule.size() && !schedule[step].bubble) begin
        c1 <= schedule[step].c1;
        kappa <= schedule[step].kappa;
        coherence <= schedule[step].coherence;
        cosq <= schedule[step].cosq;
        sinq <= schedule[step].sinq;
      end
      if (step > ALONG_AT && step - 1 - ALONG_AT < schedule.size() && !schedule[step - 1 - ALONG_AT].bubble) begin
        check_along(schedule[step - 1 - ALONG_AT]);
      end
      if (step > LAT_DIFFUSION && !schedule[step - 1 - LAT_DIFFUSION].bubble) begin
        if (schedule[step - 1 - LAT_DIFFUSION].has_tensor) begin
          check_tensor(schedule[step - 1 - LAT_DIFFUSION]);
        end
      end
      if (step == schedule.size()) begin
        running <= 1'b0;
      end
      step <= step + 1;
    end
  end

  initial begin
    if (!$value$plusargs("along=%s", along_path)) begin
      along_path = "build/units/along.hex";
    end
    if (!$value$plusargs("diffusion=%s", tensor_path)) begin
      tensor_path = "build/units/diffusion.hex";
    end
    load_along(along_path);
    load_tensor(tensor_path);
    running = 1'b1;
    wait (step == schedule.size() + 1);
    $display("diffusion: %0d c2 vectors from %s, %0d tensor vectors from %s, %0d mismatches", along_count,
             along_path, tensor_count, tensor_path, errors);
    $display("diffusion: %0d tensor vectors skipped, their c2 is not c1 + floor((1023 - c1) * h / 1024) for any h",
             unreached);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("diffusion: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
