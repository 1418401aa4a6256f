`timescale 1ns/1ps

module osrad_stream_tb;

  localparam int LATENCY = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 2;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // deterministic random numbers, the same in every simulator
  int unsigned random_state = 32'h7f4a_7c15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return random32() % 100 < percent;
  endfunction

  int checks = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // design under test
  logic                            rst_n = 1'b1;
  logic                            pixel_reset_n;
  logic [15:0]                     s_axis_tdata = '0;
  logic                            s_axis_tvalid = 1'b0;
  logic                            s_axis_tlast = 1'b0;
  logic                            s_axis_tuser = 1'b0;
  logic                            s_axis_tready;
  logic                            delivered = 1'b0;
  logic                            in_valid;
  logic [15:0]                     in_data;
  logic                            in_last;
  logic                            in_user;
  logic                            in_pop;
  logic                            fifo_push;
  logic [17:0]                     fifo_push_data;
  logic                            fifo_room;
  logic [$clog2(FIFO_DEPTH):0]     fifo_level;
  logic                            fifo_pop;
  logic                            fifo_valid;
  logic [17:0]                     fifo_data;
  logic                            out_push;
  logic [17:0]                     out_push_data;
  logic                            out_room;
  logic [$clog2(OUTPUT_DEPTH):0]   out_level;
  logic [15:0]                     m_axis_tdata;
  logic                            m_axis_tvalid;
  logic                            m_axis_tlast;
  logic                            m_axis_tuser;
  logic                            m_axis_tready = 1'b0;

  osrad_reset_sync u_pixel_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (pixel_reset_n)
  );

  osrad_axis_in u_in (
    .clk           (clk),
    .rst_n         (pixel_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .delivered     (delivered),
    .valid         (in_valid),
    .data          (in_data),
    .last          (in_last),
    .user          (in_user),
    .pop           (in_pop),
    .remaining     (3'd7)
  );

  osrad_fifo #(
    .WIDTH (18),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (pixel_reset_n),
    .push      (fifo_push),
    .push_data (fifo_push_data),
    .room      (fifo_room),
    .level     (fifo_level),
    .pop       (fifo_pop),
    .valid     (fifo_valid),
    .pop_data  (fifo_data)
  );

  osrad_axis_out #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_out (
    .clk           (clk),
    .rst_n         (pixel_reset_n),
    .push          (out_push),
    .push_data     (out_push_data[15:0]),
    .push_last     (out_push_data[16]),
    .push_user     (out_push_data[17]),
    .room          (out_room),
    .level         (out_level),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // stage stand-ins: a pipeline that advances on one enable, taken from registered levels only
  int unsigned go_percent = 100;
  int unsigned flush_percent = 0;
  logic [1:0]  go = '0;
  logic [1:0]  flush = '0;
  logic [LATENCY-1:0]        stage0_valid;
  logic [LATENCY-1:0][17:0]  stage0_word;
  logic [LATENCY-1:0]        stage1_valid;
  logic [LATENCY-1:0][17:0]  stage1_word;
  logic                      enable0;
  logic                      enable1;

  assign enable0 = fifo_room & go[0] & (in_valid | flush[0]);
  assign in_pop = enable0 & in_valid;
  assign fifo_push = enable0 & stage0_valid[LATENCY-1];
  assign fifo_push_data = stage0_word[LATENCY-1];

  assign enable1 = out_room & go[1] & (fifo_valid | flush[1]);
  assign fifo_pop = enable1 & fifo_valid;
  assign out_push = enable1 & stage1_valid[LATENCY-1];
  assign out_push_data = stage1_word[LATENCY-1];

  always @(posedge clk or negedge pixel_reset_n) begin
    if (!pixel_reset_n) begin
      stage0_valid <= '0;
      stage1_valid <= '0;
    end else begin
      if (enable0) begin
        stage0_valid <= {stage0_valid[LATENCY-2:0], in_valid};
        stage0_word <= {stage0_word[LATENCY-2:0], {in_user, in_last, in_data}};
      end
      if (enable1) begin
        stage1_valid <= {stage1_valid[LATENCY-2:0], fifo_valid};
        stage1_word <= {stage1_word[LATENCY-2:0], fifo_data};
      end
    end
  end

  always @(posedge clk) begin
    #1;
    go[0] = chance(go_percent);
    go[1] = chance(go_percent);
    flush[0] = chance(flush_percent);
    flush[1] = chance(flush_percent);
  end

  // input driver: AXI4-Stream master that holds a sample until it is taken
  int unsigned valid_percent = 100;
  logic [15:0] next_sample = '0;
  logic [17:0] expected [$];
  int          accepted = 0;
  int          delivered_count = 0;
  bit          configured = 1'b0;

  always @(posedge clk) begin
    bit taken;
    taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (taken) begin
      expected.push_back({s_axis_tuser, s_axis_tlast, s_axis_tdata});
      accepted++;
      if (!configured) begin
        fail("sample taken before a set was delivered");
      end
    end
    #1;
    if (taken || s_axis_tvalid !== 1'b1) begin
      s_axis_tvalid = chance(valid_percent);
      s_axis_tdata = next_sample;
      s_axis_tlast = chance(10);
      s_axis_tuser = chance(5);
      next_sample = next_sample + 16'd1;
    end
  end

  // output checker: order, contents, and AXI4-Stream stability under a stalled ready
  int unsigned ready_percent = 100;
  int          stall_left = 0;
  int          delivered_out = 0;
  logic [17:0] held;
  bit          holding = 1'b0;

  always @(posedge clk) begin
    if (pixel_reset_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid unknown");
      end
      if (m_axis_tvalid === 1'b1 && (m_axis_tlast === 1'bx || m_axis_tuser === 1'bx)) begin
        fail("m_axis_tlast or m_axis_tuser unknown");
      end
      if (holding && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held)) begin
        fail("output changed before it was taken");
      end
      holding = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("output %h without an input", {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
        end else begin
          logic [17:0] want;
          want = expected.pop_front();
          if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== want) begin
            fail($sformatf("output %h, expected %h", {m_axis_tuser, m_axis_tlast, m_axis_tdata}, want));
          end else begin
            checks++;
          end
        end
        delivered_out++;
      end
    end else begin
      holding = 1'b0;
    end
    #1;
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = chance(ready_percent);
    end
  end

  // buffer invariants
  always @(negedge clk) begin
    if (pixel_reset_n === 1'b1) begin
      if (fifo_room !== (fifo_level < FIFO_DEPTH) || fifo_valid !== (fifo_level != 0)) begin
        fail($sformatf("inter-stage FIFO level %0d with room %b and valid %b", fifo_level, fifo_room, fifo_valid));
      end
      if (out_room !== (out_level < OUTPUT_DEPTH)) begin
        fail($sformatf("output buffer level %0d with room %b", out_level, out_room));
      end
      if (fifo_level > FIFO_DEPTH || out_level > OUTPUT_DEPTH || u_in.u_skid.level > 2) begin
        fail("buffer over its depth");
      end
    end else if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail("s_axis_tready or m_axis_tvalid high in reset");
    end
    if (!configured && s_axis_tready === 1'b1) begin
      fail("s_axis_tready high before a set was delivered");
    end
  end

  // pixel reset: everything in flight is lost, the input waits for a set
  always @(negedge pixel_reset_n) begin
    expected.delete();
    configured = 1'b0;
  end

  // the delivered pulse comes from a register that the pixel reset also clears
  task automatic deliver();
    while (pixel_reset_n !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge clk);
    #1;
    delivered = 1'b1;
    configured = 1'b1;
    delivered_count++;
    @(posedge clk);
    #1;
    delivered = 1'b0;
  endtask

  task automatic pixel_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    #3;
    rst_n = 1'b1;
  endtask

  task automatic settle();
    int waited;
    int unsigned saved_valid;
    saved_valid = valid_percent;
    valid_percent = 0;
    flush_percent = 100;
    waited = 0;
    while ((expected.size() != 0 || s_axis_tvalid === 1'b1) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d samples never came out", expected.size()));
    end
    valid_percent = saved_valid;
    flush_percent = 0;
  endtask

  task automatic run(input string name, input int cycles, input int unsigned valid, input int unsigned ready,
                     input int unsigned go_chance, input int unsigned flush_chance, input int long_stalls);
    int start;
    $display("test: %s", name);
    valid_percent = valid;
    ready_percent = ready;
    go_percent = go_chance;
    flush_percent = flush_chance;
    start = accepted;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (long_stalls != 0 && chance(1)) begin
        stall_left = 1 + random32() % long_stalls;
      end
    end
    go_percent = 100;
    flush_percent = 0;
    ready_percent = 100;
    settle();
    $display("  %0d samples", accepted - start);
  endtask

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "osrad_stream_tb: watchdog expired");
  end

  initial begin
    int seed;
    int start;
    int count;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed * 32'h9e37_79b9);
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    end

    // reset, and no input before a set is delivered
    #0.5;
    rst_n = 1'b0;
    repeat (4) begin
      @(posedge clk);
    end
    #3;
    rst_n = 1'b1;
    repeat (30) begin
      @(posedge clk);
    end
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== 1'b0) begin
      fail("outputs not quiet after reset");
    end
    deliver();

    // one sample a cycle with nothing in the way
    valid_percent = 100;
    repeat (20) begin
      @(posedge clk);
    end
    start = accepted;
    repeat (2000) begin
      @(posedge clk);
    end
    count = accepted - start;
    $display("figure stream_samples_per_2000_cycles %0d", count);
    if (count != 2000) begin
      fail($sformatf("%0d samples in 2000 cycles with every ready high", count));
    end
    settle();

    run("random input gaps", 3000, 60, 100, 100, 0, 0);
    run("random output ready", 3000, 100, 50, 100, 0, 0);
    run("alternating stalls in the stages", 3000, 100, 100, 50, 20, 0);
    run("everything random", 6000, 70, 70, 80, 10, 0);
    run("long output stalls", 6000, 90, 90, 95, 5, 120);

    // pixel resets in traffic at the minimum length, a transfer in the first cycle after each
    $display("test: pixel resets in traffic");
    for (int i = 0; i < 40; i++) begin
      int delay;
      valid_percent = 80;
      ready_percent = 70;
      go_percent = 90;
      flush_percent = 5;
      repeat (20 + random32() % 200) begin
        @(posedge clk);
      end
      #(1 + random32() % 8);
      pixel_reset(4 + (i % 3 == 0 ? random32() % 6 : 0));
      delay = random32() % 20;
      repeat (delay) begin
        @(posedge clk);
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high after a pixel reset before a set was delivered");
        end
      end
      deliver();
      count = 0;
      while (s_axis_tready !== 1'b1 && count < 10) begin
        @(posedge clk);
        count++;
      end
      if (count > 3) begin
        fail($sformatf("s_axis_tready rose %0d cycles after the delivered pulse", count));
      end
    end
    go_percent = 100;
    flush_percent = 0;
    ready_percent = 100;
    settle();

    $display("osrad_stream_tb: %0d samples checked, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
