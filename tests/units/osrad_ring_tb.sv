`timescale 1ns/1ps

module osrad_ring_tb;
  import osrad_pkg::*;

  parameter int STAGES = 2;

  localparam logic [7:0] NODE = 8'h10;
  localparam int RING_LATENCY = 2;
  localparam int READY_DELAY = 2;

  // clocks; the ring clock slips 38 ps a cycle against the pixel clock
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3.7;
    forever #20.019 ring_clk = ~ring_clk;
  end

  // deterministic random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // results
  int checks = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  function automatic void pass();
    checks++;
  endfunction

  // design under test
  logic                    rst_n = 1'b1;
  logic                    ring_rst_n = 1'b1;
  logic                    test_mode = 1'b0;
  logic                    pixel_reset_n;
  logic                    ring_reset_n;
  logic                    ring_in_valid = 1'b0;
  logic                    ring_in_write = 1'b0;
  logic                    ring_in_done = 1'b0;
  logic [15:0]             ring_in_addr = '0;
  logic [31:0]             ring_in_data = '0;
  logic                    ring_in_ready;
  logic                    ring_out_valid;
  logic                    ring_out_write;
  logic                    ring_out_done;
  logic [15:0]             ring_out_addr;
  logic [31:0]             ring_out_data;
  config_t                 ring_set;
  logic                    commit;
  logic                    commit_busy;
  logic                    set_pending = 1'b0;
  logic [STAGES-1:0]       stats_dropped;
  stats_t [STAGES-1:0]     stats_bank;
  logic [STAGES-1:0][15:0] stats_sequence;
  logic [STAGES-1:0]       stats_received;
  config_t                 pixel_set;
  logic                    delivered;
  logic [STAGES-1:0]       stats_done = '0;
  logic [STAGES-1:0]       advance = '0;
  stats_t [STAGES-1:0]     stats_value = '0;

  osrad_reset_sync u_pixel_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (pixel_reset_n)
  );

  osrad_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_reset_n)
  );

  osrad_ring #(
    .STAGES    (STAGES),
    .RING_NODE (NODE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .set            (ring_set),
    .commit         (commit),
    .commit_busy    (commit_busy),
    .set_pending    (set_pending),
    .stats_dropped  (stats_dropped),
    .stats_bank     (stats_bank),
    .stats_sequence (stats_sequence),
    .stats_received (stats_received)
  );

  osrad_config_cdc u_config (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .commit     (commit),
    .ring_set   (ring_set),
    .busy       (commit_busy),
    .clk        (clk),
    .rst_n      (pixel_reset_n),
    .set        (pixel_set),
    .delivered  (delivered)
  );

  for (genvar n = 0; n < STAGES; n++) begin : g_stats
    osrad_stats_cdc u_stats (
      .clk             (clk),
      .rst_n           (pixel_reset_n),
      .done            (stats_done[n]),
      .advance         (advance[n]),
      .stats           (stats_value[n]),
      .dropped         (stats_dropped[n]),
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_reset_n),
      .bank            (stats_bank[n]),
      .sequence_number (stats_sequence[n]),
      .received        (stats_received[n])
    );
  end

  // register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] GEOMETRY = 8'h08;
  localparam logic [7:0] RECT_BEAMS = 8'h0c;
  localparam logic [7:0] RECT_SAMPLES = 8'h10;
  localparam logic [7:0] COHERENCE = 8'h14;

  function automatic logic [7:0] stage_offset(input int n, input int register);
    return 8'(8'h20 + 8'h20 * n + 4 * register);
  endfunction

  // stage register numbers within a bank
  localparam int TIME_STEP = 0;
  localparam int SPECKLE_SCALE = 1;
  localparam int STATS_SEQUENCE = 2;
  localparam int STATS_SUM_LOW = 3;
  localparam int STATS_SUM_HIGH = 4;
  localparam int STATS_SQUARES_LOW = 5;
  localparam int STATS_SQUARES_HIGH = 6;

  function automatic logic [31:0] writable_mask(input logic [7:0] offset);
    logic [31:0] mask;
    mask = '0;
    case (offset)
      GEOMETRY: mask = 32'h03ff_01ff;
      RECT_BEAMS: mask = 32'h00ff_00ff;
      RECT_SAMPLES: mask = 32'h01ff_01ff;
      COHERENCE: mask = 32'h0000_00ff;
      default: begin
        for (int n = 0; n < STAGES; n++) begin
          if (offset == stage_offset(n, TIME_STEP)) begin
            mask = 32'h0000_00ff;
          end
          if (offset == stage_offset(n, SPECKLE_SCALE)) begin
            mask = 32'h0000_ffff;
          end
        end
      end
    endcase
    return mask;
  endfunction

  function automatic logic [31:0] default_value(input logic [7:0] offset);
    logic [31:0] value;
    value = '0;
    case (offset)
      GEOMETRY: value = {16'd512, 16'd256};
      RECT_BEAMS: value = {16'd255, 16'd0};
      RECT_SAMPLES: value = {16'd511, 16'd0};
      COHERENCE: value = 32'd64;
      default: begin
        for (int n = 0; n < STAGES; n++) begin
          if (offset == stage_offset(n, TIME_STEP)) begin
            value = 32'd32;
          end
          if (offset == stage_offset(n, SPECKLE_SCALE)) begin
            value = 32'd1106;
          end
        end
      end
    endcase
    return value;
  endfunction

  // bench model of the ring side
  logic [31:0] model [256];
  bit          expect_dropped = 1'b0;
  bit   [1:0]  shadow_model_valid = '0;
  stats_t      shadow_model [2];

  function automatic void model_reset();
    for (int offset = 0; offset < 256; offset++) begin
      model[offset] = default_value(8'(offset));
    end
    expect_dropped = 1'b0;
    shadow_model_valid = '0;
  endfunction

  function automatic config_t model_set();
    config_t value;
    value = '0;
    value.beams = model[GEOMETRY][8:0];
    value.samples = model[GEOMETRY][25:16];
    value.rect_first_beam = model[RECT_BEAMS][7:0];
    value.rect_last_beam = model[RECT_BEAMS][23:16];
    value.rect_first_sample = model[RECT_SAMPLES][8:0];
    value.rect_last_sample = model[RECT_SAMPLES][24:16];
    value.coherence = model[COHERENCE][7:0];
    value.stage0.time_step = model[stage_offset(0, TIME_STEP)][7:0];
    value.stage0.speckle_scale = model[stage_offset(0, SPECKLE_SCALE)][15:0];
    if (STAGES > 1) begin
      value.stage1.time_step = model[stage_offset(1, TIME_STEP)][7:0];
      value.stage1.speckle_scale = model[stage_offset(1, SPECKLE_SCALE)][15:0];
    end
    return value;
  endfunction

  // ring master: one request a ring cycle at most, and only while ring_in_ready is high
  typedef struct packed {
    int          id;
    longint      cycle;
    logic        write;
    logic        done;
    logic [15:0] addr;
    logic [31:0] data;
  } request_t;

  request_t    pending [$];
  request_t    outstanding [$];
  int          next_id = 0;
  longint      ring_cycle = 0;
  bit          master_pause = 1'b0;
  bit          finished [int];
  bit          aborted [int];
  logic [31:0] answer [int];

  always @(posedge ring_clk) begin
    request_t request;
    ring_cycle = ring_cycle + 1;
    #2;
    if (!master_pause) begin
      if (pending.size() != 0 && ring_in_ready === 1'b1) begin
        request = pending.pop_front();
        request.cycle = ring_cycle;
        ring_in_valid = 1'b1;
        ring_in_write = request.write;
        ring_in_done = request.done;
        ring_in_addr = request.addr;
        ring_in_data = request.data;
        outstanding.push_back(request);
      end else begin
        ring_in_valid = 1'b0;
        ring_in_write = random32() % 2 == 1;
        ring_in_done = random32() % 2 == 1;
        ring_in_addr = 16'(random32());
        ring_in_data = random32();
      end
    end
  end

  // a request outstanding when ring_in_ready falls is aborted
  always @(negedge ring_in_ready) begin
    while (outstanding.size() != 0) begin
      request_t request;
      request = outstanding.pop_front();
      aborted[request.id] = 1'b1;
      finished[request.id] = 1'b1;
    end
  end

  task automatic ring_send(input logic write, input logic done, input logic [15:0] addr,
                           input logic [31:0] data, output int id);
    request_t request;
    id = next_id;
    next_id++;
    request.id = id;
    request.cycle = 0;
    request.write = write;
    request.done = done;
    request.addr = addr;
    request.data = data;
    pending.push_back(request);
  endtask

  task automatic ring_wait(input int id, output logic [31:0] data, output bit was_aborted);
    while (!finished.exists(id)) begin
      @(negedge ring_clk);
    end
    was_aborted = aborted.exists(id);
    data = answer.exists(id) ? answer[id] : 'x;
  endtask

  task automatic register_write(input logic [7:0] offset, input logic [31:0] data);
    int          id;
    logic [31:0] echo;
    bit          was_aborted;
    ring_send(1'b1, 1'b0, {NODE, offset}, data, id);
    ring_wait(id, echo, was_aborted);
    if (was_aborted) begin
      fail($sformatf("write of offset %02h aborted", offset));
    end
  endtask

  task automatic register_read(input logic [7:0] offset, output logic [31:0] data);
    int id;
    bit was_aborted;
    ring_send(1'b0, 1'b0, {NODE, offset}, random32(), id);
    ring_wait(id, data, was_aborted);
    if (was_aborted) begin
      fail($sformatf("read of offset %02h aborted", offset));
    end
  endtask

  task automatic register_expect(input logic [7:0] offset, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(offset, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: offset %02h reads %08h, expected %08h under mask %08h", what, offset, data,
                     expected, mask));
    end else begin
      pass();
    end
  endtask

  // values of the cycle earlier the request was served
  logic [STAGES-1:0][15:0] sequence_before;
  stats_t [STAGES-1:0]     bank_before;
  logic [STAGES-1:0]       received_before;
  logic                    busy_before;
  config_t                 set_before;

  // response monitor
  always @(negedge ring_clk) begin
    request_t    request;
    bit          serve;
    logic [7:0]  offset;
    logic [31:0] expected;
    bit          known;

    if (ring_out_valid === 1'b1) begin
      if (outstanding.size() == 0) begin
        fail("response without a request");
      end else begin
        request = outstanding.pop_front();
        serve = !request.done && request.addr[15:8] == NODE;
        offset = request.addr[7:0];
        if (ring_cycle - request.cycle != RING_LATENCY) begin
          fail($sformatf("request %0d came out after %0d ring cycles", request.id, ring_cycle - request.cycle));
        end
        if (ring_out_addr !== request.addr || ring_out_write !== request.write) begin
          fail($sformatf("request %0d changed: addr %04h write %b, sent %04h %b", request.id, ring_out_addr,
                         ring_out_write, request.addr, request.write));
        end
        if (ring_out_done !== (request.done | serve)) begin
          fail($sformatf("request %0d done %b, expected %b", request.id, ring_out_done, request.done | serve));
        end
        if (!serve || request.write) begin
          if (ring_out_data !== request.data) begin
            fail($sformatf("request %0d data %08h, sent %08h", request.id, ring_out_data, request.data));
          end
        end
        answer[request.id] = ring_out_data;
        finished[request.id] = 1'b1;

        // served writes
        if (serve && request.write) begin
          model[offset] = request.data & writable_mask(offset);
          if (offset == STATUS && request.data[1]) begin
            expect_dropped = 1'b0;
          end
        end

        // served reads
        if (serve && !request.write) begin
          known = 1'b1;
          expected = model[offset];
          if (offset == STATUS) begin
            known = 1'b0;
            if (ring_out_data[1] !== expect_dropped || ring_out_data[31:5] !== '0) begin
              fail($sformatf("STATUS %08h, COMMIT_DROPPED expected %b", ring_out_data, expect_dropped));
            end
            if (ring_out_data[0] !== busy_before) begin
              fail($sformatf("STATUS %08h, COMMIT_BUSY expected %b", ring_out_data, busy_before));
            end
            if (STAGES == 1 && ring_out_data[4] !== 1'b0) begin
              fail("STATUS bit 4 set with one stage");
            end
          end
          for (int n = 0; n < STAGES; n++) begin
            if (offset == stage_offset(n, STATS_SEQUENCE)) begin
              expected = 32'(sequence_before[n]);
              shadow_model[n] = bank_before[n];
              if (received_before[n]) begin
                shadow_model_valid[n] = 1'b1;
              end
            end
            if (offset == stage_offset(n, STATS_SUM_LOW)) begin
              expected = shadow_model_valid[n] ? shadow_model[n].sum[31:0] : '0;
            end
            if (offset == stage_offset(n, STATS_SUM_HIGH)) begin
              expected = shadow_model_valid[n] ? 32'(shadow_model[n].sum[32]) : '0;
            end
            if (offset == stage_offset(n, STATS_SQUARES_LOW)) begin
              expected = shadow_model_valid[n] ? shadow_model[n].squares[31:0] : '0;
            end
            if (offset == stage_offset(n, STATS_SQUARES_HIGH)) begin
              expected = shadow_model_valid[n] ? 32'(shadow_model[n].squares[48:32]) : '0;
            end
          end
          if (known) begin
            if (ring_out_data !== expected) begin
              fail($sformatf("read of offset %02h gives %08h, expected %08h", offset, ring_out_data, expected));
            end else begin
              pass();
            end
          end
        end
      end
    end else if (ring_out_valid !== 1'b0 && ring_reset_n === 1'b1) begin
      fail("ring_out_valid unknown");
    end
    if (ring_out_valid !== 1'b1 && ring_out_done !== 1'b0 && ring_reset_n === 1'b1) begin
      fail("ring_out_done high or unknown without ring_out_valid");
    end
    if (ring_reset_n === 1'b1 && ring_in_ready === 1'bx) begin
      fail("ring_in_ready unknown");
    end

    // the register outputs follow the model
    if (ring_reset_n === 1'b1 && ring_set !== model_set()) begin
      fail($sformatf("configuration %h, model %h", ring_set, model_set()));
    end

    sequence_before = stats_sequence;
    bank_before = stats_bank;
    received_before = stats_received;
    busy_before = commit_busy;
    set_before = ring_set;
  end

  // ring reset
  always @(negedge ring_reset_n) begin
    model_reset();
  end

  always @(posedge ring_clk) begin
    if (ring_reset_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0 || ring_in_ready !== 1'b0) begin
        fail("ring_out_valid or ring_in_ready high in ring reset");
      end
    end
  end

  // commit bookkeeping at the edge where the commit is served
  config_t snapshot;
  bit      snapshot_valid = 1'b0;
  int      commits_taken = 0;
  int      commits_dropped = 0;
  realtime commit_time;

  int commit_clk_edges;
  int commit_busy_edges;

  always @(posedge ring_clk) begin
    if (ring_reset_n === 1'b1 && commit === 1'b1) begin
      if (!busy_before) begin
        snapshot = set_before;
        snapshot_valid = 1'b1;
        commits_taken++;
        commit_time = $realtime;
        commit_clk_edges = 0;
        commit_busy_edges = 0;
      end else begin
        expect_dropped = 1'b1;
        commits_dropped++;
      end
    end
  end

  // edges after the commit edge: to the delivery, and while a STATUS read would see COMMIT_BUSY
  always @(posedge clk) begin
    commit_clk_edges++;
  end

  always @(negedge ring_clk) begin
    if (commit_busy === 1'b1) begin
      commit_busy_edges++;
    end
  end

  // every delivered set is the one last taken
  int      deliveries = 0;
  realtime delivery_time;
  int      delivery_edges;

  always @(negedge clk) begin
    if (pixel_reset_n === 1'b1) begin
      if (delivered === 1'b1) begin
        deliveries++;
        delivery_time = $realtime;
        delivery_edges = commit_clk_edges;
        if (!snapshot_valid) begin
          fail("set delivered without a commit");
        end else if (pixel_set !== snapshot) begin
          fail($sformatf("delivered set %h, committed %h", pixel_set, snapshot));
        end else begin
          pass();
        end
      end else if (delivered !== 1'b0) begin
        fail("delivered unknown");
      end
    end
  end

  // pixel-side stage stand-in: done for one enabled step, sums final during it
  stats_t  events [2][$];
  int      arrivals [2];
  int      last_event [2];
  bit      fresh_after_reset [2];
  stats_t  arrival_value [2][int];
  realtime load_time [2];
  realtime arrival_time [2];
  int      ring_edges_after_load [2];
  int      busy_edges_after_load [2];
  int      arrival_edges [2];
  logic    [1:0] pixel_busy;

  for (genvar n = 0; n < STAGES; n++) begin : g_busy
    assign pixel_busy[n] = g_stats[n].u_stats.request | g_stats[n].u_stats.acknowledge_pixel;
  end

  always @(posedge ring_clk) begin
    for (int n = 0; n < 2; n++) begin
      ring_edges_after_load[n]++;
    end
  end

  always @(negedge clk) begin
    for (int n = 0; n < STAGES; n++) begin
      if (pixel_busy[n] === 1'b1) begin
        busy_edges_after_load[n]++;
      end
    end
  end
  int unsigned advance_percent = 70;

  always @(posedge clk) begin
    #1;
    for (int n = 0; n < STAGES; n++) begin
      advance[n] = random_below(100) < advance_percent;
    end
  end

  // a stage's tags are cleared by a pixel reset, and its first sums come long after one
  localparam int PIXEL_QUIET = 20;
  int pixel_age = 0;

  always @(posedge clk or negedge pixel_reset_n) begin
    if (pixel_reset_n !== 1'b1) begin
      pixel_age <= 0;
      stats_done <= '0;
    end else begin
      pixel_age <= pixel_age + 1;
    end
  end

  function automatic stats_t random_stats();
    stats_t value;
    value.sum = {random32(), random32()};
    value.squares = {random32(), random32()};
    return value;
  endfunction

  task automatic stats_event(input int n, input stats_t value);
    @(posedge clk);
    while (advance[n] !== 1'b1 || pixel_age < PIXEL_QUIET) begin
      @(posedge clk);
    end
    #0.5;
    stats_done[n] = 1'b1;
    stats_value[n] = value;
    events[n].push_back(value);
    @(posedge clk);
    while (advance[n] !== 1'b1) begin
      @(posedge clk);
    end
    load_time[n] = $realtime;
    ring_edges_after_load[n] = 0;
    busy_edges_after_load[n] = 0;
    #0.5;
    stats_done[n] = 1'b0;
    stats_value[n] = random_stats();
  endtask

  // every arrival is a set that was offered, in order, counted by one
  logic [STAGES-1:0][15:0] sequence_seen;

  always @(negedge ring_clk) begin
    for (int n = 0; n < STAGES; n++) begin
      if (ring_reset_n !== 1'b1) begin
        fresh_after_reset[n] = 1'b1;
      end else if (stats_sequence[n] !== sequence_seen[n]) begin
        int found;
        found = -1;
        if (stats_sequence[n] !== 16'(sequence_seen[n] + 16'd1)) begin
          fail($sformatf("stage %0d sequence went from %0d to %0d", n, sequence_seen[n], stats_sequence[n]));
        end
        for (int k = fresh_after_reset[n] ? last_event[n] : last_event[n] + 1; k < events[n].size(); k++) begin
          if (k < 0) begin
            continue;
          end
          if (found < 0 && stats_bank[n] === events[n][k]) begin
            found = k;
          end
        end
        if (found < 0) begin
          fail($sformatf("stage %0d received %h, which was not offered after set %0d", n, stats_bank[n],
                         last_event[n]));
        end else begin
          pass();
          last_event[n] = found;
        end
        fresh_after_reset[n] = 1'b0;
        arrivals[n]++;
        arrival_time[n] = $realtime;
        arrival_edges[n] = ring_edges_after_load[n];
        arrival_value[n][stats_sequence[n]] = stats_bank[n];
      end
      sequence_seen[n] = stats_sequence[n];
    end
  end

  // phases of the handshakes when a reset starts
  int config_phase_hits [5];
  int stats_phase_hits [5];
  int config_kind_hits [3][5];
  int stats_kind_hits [3][5];

  function automatic int config_phase();
    if (u_config.request && !u_config.acknowledge) begin
      return 0;
    end
    if (u_config.request && u_config.acknowledge) begin
      return 1;
    end
    if (!u_config.request && u_config.acknowledge) begin
      return 2;
    end
    if (u_config.acknowledge_ring) begin
      return 3;
    end
    return 4;
  endfunction

  function automatic int stats_phase();
    if (g_stats[0].u_stats.request && !g_stats[0].u_stats.acknowledge) begin
      return 0;
    end
    if (g_stats[0].u_stats.request && g_stats[0].u_stats.acknowledge) begin
      return 1;
    end
    if (!g_stats[0].u_stats.request && g_stats[0].u_stats.acknowledge) begin
      return 2;
    end
    if (g_stats[0].u_stats.acknowledge_pixel) begin
      return 3;
    end
    return 4;
  endfunction

  // resets at their minimum length: four cycles of their own clock
  task automatic pulse_resets(input bit ring, input bit pixel, input int extra_ring, input int extra_pixel);
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    if (pixel) begin
      rst_n = 1'b0;
    end
    fork
      begin
        if (pixel) begin
          #(40.0 + 10.0 * extra_pixel);
          rst_n = 1'b1;
        end
      end
      begin
        if (ring) begin
          #(160.1 + 40.0 * extra_ring);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_idle(input string what);
    int          polls;
    logic [31:0] status;
    polls = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && polls < 40) begin
      register_read(STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: COMMIT_BUSY still set", what));
    end
  endtask

  task automatic wait_ready();
    while (ring_in_ready !== 1'b1) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic drain();
    while (pending.size() != 0 || outstanding.size() != 0) begin
      @(negedge ring_clk);
    end
  endtask

  // a fresh random set in the registers
  task automatic write_random_set();
    register_write(GEOMETRY, random32());
    register_write(RECT_BEAMS, random32());
    register_write(RECT_SAMPLES, random32());
    register_write(COHERENCE, random32());
    for (int n = 0; n < STAGES; n++) begin
      register_write(stage_offset(n, TIME_STEP), random32());
      register_write(stage_offset(n, SPECKLE_SCALE), random32());
    end
  endtask

  task automatic commit_and_deliver(input string what);
    int earlier;
    int waited;
    earlier = deliveries;
    register_write(CONTROL, 32'h1);
    waited = 0;
    while (deliveries == earlier && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (deliveries == earlier) begin
      fail($sformatf("%s: committed set not delivered", what));
    end else if (pixel_set !== model_set()) begin
      fail($sformatf("%s: delivered %h, registers %h", what, pixel_set, model_set()));
    end else begin
      pass();
    end
    wait_idle(what);
  endtask

  task automatic expect_arrival(input int n, input stats_t value, input string what);
    int earlier;
    int waited;
    earlier = arrivals[n];
    waited = 0;
    while (arrivals[n] == earlier && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    if (arrivals[n] == earlier) begin
      fail($sformatf("%s: stage %0d set did not arrive", what, n));
    end else if (stats_bank[n] !== value) begin
      fail($sformatf("%s: stage %0d received %h, expected %h", what, n, stats_bank[n], value));
    end else begin
      pass();
    end
  endtask

  // the pixel side of a statistics transfer is busy for 19 to 29 pixel cycles, by the clock phases
  localparam int STATS_BUSY_SHORTEST = 19;
  localparam int STATS_BUSY_LONGEST = 29;

  // figures for the specification
  int commit_delivery_min = 1000;
  int commit_delivery_max = 0;
  int commit_busy_min = 1000;
  int commit_busy_max = 0;
  int stats_arrival_min = 1000;
  int stats_arrival_max = 0;
  int stats_busy_min = 1000;
  int stats_busy_max = 0;

  // reset pins and the first cycles after reset
  task automatic test_reset_pins();
    int edges;
    $display("test: reset pins");
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.5;
    test_mode = 1'b1;
    #1;
    if (pixel_reset_n !== 1'b1 || ring_reset_n !== 1'b1) begin
      fail("test_mode does not hold the resets inactive");
    end else begin
      pass();
    end
    test_mode = 1'b0;
    #1;
    if (pixel_reset_n !== 1'b0 || ring_reset_n !== 1'b0) begin
      fail("resets not asserted at once");
    end else begin
      pass();
    end
    repeat (6) begin
      @(posedge ring_clk);
    end
    if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0 || ring_out_done !== 1'b0 || delivered !== 1'b0
        || commit_busy !== 1'b0) begin
      fail("control outputs not low in reset");
    end else begin
      pass();
    end
    #3.1;
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (pixel_reset_n !== 1'b1) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
    if (edges != 2) begin
      fail($sformatf("pixel reset released %0d clk edges after its pin", edges));
    end else begin
      pass();
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    edges = 0;
    while (ring_in_ready !== 1'b1) begin
      @(posedge ring_clk);
      #0.1;
      edges++;
    end
    if (edges != 2 + READY_DELAY) begin
      fail($sformatf("ring_in_ready rose %0d ring edges after the ring reset pin", edges));
    end else begin
      pass();
    end
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    ring_rst_n = 1'b1;
    @(posedge ring_reset_n);
    edges = 0;
    while (ring_in_ready !== 1'b1) begin
      @(posedge ring_clk);
      #0.1;
      edges++;
    end
    if (edges != READY_DELAY) begin
      fail($sformatf("ring_in_ready rose %0d ring edges after the node left reset", edges));
    end else begin
      pass();
    end
  endtask

  task automatic test_defaults();
    $display("test: defaults");
    for (int offset = 0; offset < 256; offset += 4) begin
      register_expect(8'(offset), 32'hffff_ffff, default_value(8'(offset)), "default");
    end
  endtask

  task automatic test_registers();
    logic [7:0]  offsets [$];
    logic [31:0] value;
    $display("test: registers");
    offsets = '{GEOMETRY, RECT_BEAMS, RECT_SAMPLES, COHERENCE};
    for (int n = 0; n < STAGES; n++) begin
      offsets.push_back(stage_offset(n, TIME_STEP));
      offsets.push_back(stage_offset(n, SPECKLE_SCALE));
    end
    foreach (offsets[i]) begin
      register_write(offsets[i], 32'hffff_ffff);
      register_expect(offsets[i], 32'hffff_ffff, writable_mask(offsets[i]), "all ones");
      register_write(offsets[i], 32'h0);
      register_expect(offsets[i], 32'hffff_ffff, 32'h0, "all zeros");
      repeat (4) begin
        value = random32();
        register_write(offsets[i], value);
        register_expect(offsets[i], 32'hffff_ffff, value & writable_mask(offsets[i]), "random");
      end
    end

    // read-only registers ignore writes
    register_write(CONTROL, 32'hffff_fffe);
    register_expect(CONTROL, 32'hffff_ffff, 32'h0, "CONTROL reads zero");
    register_write(STATUS, 32'hffff_fffd);
    for (int n = 0; n < STAGES; n++) begin
      for (int r = STATS_SEQUENCE; r <= STATS_SQUARES_HIGH; r++) begin
        register_write(stage_offset(n, r), random32());
        register_expect(stage_offset(n, r), 32'hffff_ffff, 32'h0, "statistics before any set");
      end
    end

    // writes back to back, then reads back to back
    foreach (offsets[i]) begin
      int id;
      ring_send(1'b1, 1'b0, {NODE, offsets[i]}, random32(), id);
    end
    foreach (offsets[i]) begin
      int id;
      ring_send(1'b0, 1'b0, {NODE, offsets[i]}, random32(), id);
    end
    drain();
    pass();
  endtask

  task automatic test_offsets();
    logic [31:0] earlier [256];
    $display("test: every offset");
    for (int offset = 0; offset < 256; offset++) begin
      int id;
      ring_send(1'b0, 1'b0, {NODE, 8'(offset)}, random32(), id);
    end
    drain();

    // writes to offsets without a register change nothing
    for (int offset = 0; offset < 256; offset++) begin
      earlier[offset] = model[offset];
    end
    for (int offset = 0; offset < 256; offset++) begin
      int id;
      if (writable_mask(8'(offset)) == '0 && offset != CONTROL && offset != STATUS) begin
        ring_send(1'b1, 1'b0, {NODE, 8'(offset)}, random32(), id);
      end
    end
    drain();
    for (int offset = 0; offset < 256; offset++) begin
      if (writable_mask(8'(offset)) != '0) begin
        register_expect(8'(offset), 32'hffff_ffff, earlier[offset], "after writes to unused offsets");
      end
    end
  endtask

  task automatic test_pass_through();
    $display("test: pass-through");
    repeat (300) begin
      int          id;
      logic [15:0] addr;
      logic        done;
      addr = 16'(random32());
      done = random32() % 2 == 1;
      case (random_below(4))
        0: addr[15:8] = NODE;
        1: addr[15:8] = NODE ^ 8'(1 << random_below(8));
        default: begin
        end
      endcase
      if (addr[15:8] == NODE) begin
        done = 1'b1;
      end
      ring_send(random32() % 2 == 1, done, addr, random32(), id);
      if (random_below(3) == 0) begin
        @(negedge ring_clk);
      end
    end
    drain();
    pass();
  endtask

  task automatic test_commit();
    logic [31:0] status;
    bit          was_aborted;
    int          id;
    int          count;
    int          earlier;
    $display("test: commit");

    // commit, delivery and the time they take
    repeat (40) begin
      write_random_set();
      earlier = deliveries;
      register_write(CONTROL, 32'h1);
      while (deliveries == earlier) begin
        @(negedge clk);
      end
      count = delivery_edges;
      commit_delivery_min = count < commit_delivery_min ? count : commit_delivery_min;
      commit_delivery_max = count > commit_delivery_max ? count : commit_delivery_max;
      while (commit_busy !== 1'b0) begin
        @(negedge ring_clk);
      end
      count = commit_busy_edges;
      commit_busy_min = count < commit_busy_min ? count : commit_busy_min;
      commit_busy_max = count > commit_busy_max ? count : commit_busy_max;
      if (pixel_set !== model_set()) begin
        fail("delivered set differs from the registers");
      end
      wait_ring_cycles(random_below(3));
    end

    if (commit_delivery_min != 3 || commit_delivery_max != 3 || commit_busy_min != 5 || commit_busy_max != 5) begin
      fail($sformatf("commit delivered after %0d..%0d clk edges, busy for %0d..%0d ring edges",
                     commit_delivery_min, commit_delivery_max, commit_busy_min, commit_busy_max));
    end else begin
      pass();
    end

    // a second commit at every ring cycle after the first: dropped while busy, else delivered
    for (int gap = 1; gap <= 10; gap++) begin
      int taken;
      int dropped_count;
      write_random_set();
      register_write(STATUS, 32'h2);
      taken = commits_taken;
      dropped_count = commits_dropped;
      earlier = deliveries;
      ring_send(1'b1, 1'b0, {NODE, CONTROL}, 32'h1, id);
      for (int k = 1; k < gap; k++) begin
        ring_send(1'b1, 1'b0, {NODE, COHERENCE}, random32(), id);
      end
      ring_send(1'b1, 1'b0, {NODE, CONTROL}, 32'h1, id);
      drain();
      wait_idle("second commit");
      if (commits_taken + commits_dropped != taken + dropped_count + 2) begin
        fail($sformatf("gap %0d: commits not seen", gap));
      end else if (deliveries - earlier != commits_taken - taken) begin
        fail($sformatf("gap %0d: %0d commits taken, %0d delivered", gap, commits_taken - taken,
                       deliveries - earlier));
      end else if ((gap <= 5) != (commits_dropped != dropped_count)) begin
        fail($sformatf("gap %0d: second commit %s", gap, gap <= 5 ? "taken while busy" : "dropped when idle"));
      end else begin
        pass();
      end
    end
    register_write(STATUS, 32'h2);

    // busy in the next cycle, commit while busy dropped
    write_random_set();
    earlier = deliveries;
    ring_send(1'b1, 1'b0, {NODE, CONTROL}, 32'h1, id);
    ring_send(1'b0, 1'b0, {NODE, STATUS}, 32'h0, id);
    ring_send(1'b1, 1'b0, {NODE, CONTROL}, 32'h1, id);
    ring_send(1'b0, 1'b0, {NODE, STATUS}, 32'h0, id);
    ring_wait(id, status, was_aborted);
    if (status[1:0] !== 2'b11) begin
      fail($sformatf("STATUS %08h after a commit while busy", status));
    end else begin
      pass();
    end
    wait_idle("commit while busy");
    if (deliveries != earlier + 1) begin
      fail($sformatf("%0d deliveries for one taken and one dropped commit", deliveries - earlier));
    end else begin
      pass();
    end

    // COMMIT_DROPPED is sticky until a one is written to it
    register_write(STATUS, 32'hffff_fffd);
    register_expect(STATUS, 32'h2, 32'h2, "COMMIT_DROPPED after writing zero");
    register_write(STATUS, 32'h2);
    register_expect(STATUS, 32'h2, 32'h0, "COMMIT_DROPPED after writing one");

    // writes while the handshake is busy do not reach the transfer register
    write_random_set();
    earlier = deliveries;
    ring_send(1'b1, 1'b0, {NODE, CONTROL}, 32'h1, id);
    ring_send(1'b1, 1'b0, {NODE, GEOMETRY}, random32(), id);
    ring_send(1'b1, 1'b0, {NODE, stage_offset(0, SPECKLE_SCALE)}, random32(), id);
    ring_send(1'b1, 1'b0, {NODE, COHERENCE}, random32(), id);
    wait_idle("writes while busy");
    if (deliveries != earlier + 1 || pixel_set === model_set()) begin
      fail("writes while busy reached the delivered set");
    end else begin
      pass();
    end
    commit_and_deliver("commit after writes while busy");

    // a commit with bit 0 clear is no commit
    earlier = deliveries;
    register_write(CONTROL, 32'hffff_fffe);
    wait_ring_cycles(10);
    if (deliveries != earlier) begin
      fail("CONTROL write without COMMIT delivered a set");
    end else begin
      pass();
    end

    // SET_PENDING reaches STATUS at the second ring edge after it changes
    for (int i = 0; i < 4; i++) begin
      logic [31:0] late;
      @(negedge ring_clk);
      ring_send(1'b0, 1'b0, {NODE, STATUS}, 32'h0, id);
      ring_send(1'b0, 1'b0, {NODE, STATUS}, 32'h0, id);
      ring_send(1'b0, 1'b0, {NODE, STATUS}, 32'h0, id);
      while (ring_in_valid !== 1'b1) begin
        @(posedge ring_clk);
        #3;
      end
      @(posedge ring_clk);
      #1;
      set_pending = ~set_pending;
      ring_wait(id - 2, status, was_aborted);
      ring_wait(id, late, was_aborted);
      if (status[2] === set_pending || late[2] !== set_pending) begin
        fail($sformatf("SET_PENDING not two ring edges behind its source: %b then %b", status[2], late[2]));
      end else begin
        pass();
      end
    end

    // SET_PENDING follows its pixel-domain source
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #1;
      set_pending = i % 2 == 0;
      wait_ring_cycles(4);
      register_expect(STATUS, 32'h4, {29'b0, set_pending, 2'b0}, "SET_PENDING");
    end
  endtask

  task automatic test_stats();
    stats_t      value;
    logic [15:0] sequence_number;
    logic [31:0] words [4];
    int          id;
    bit          was_aborted;
    int          count;
    $display("test: statistics");

    for (int n = 0; n < STAGES; n++) begin
      // ones in every low word, so a carry into the high words would show
      value.sum = {1'b1, 32'hffff_ffff};
      value.squares = {17'h1_0001, 32'hffff_ffff};
      fork
        stats_event(n, value);
      join
      expect_arrival(n, value, "first set");
      register_expect(stage_offset(n, STATS_SUM_LOW), 32'hffff_ffff, 32'h0, "sums before a sequence read");
      register_expect(stage_offset(n, STATS_SEQUENCE), 32'hffff_ffff, 32'h1, "sequence");
      register_expect(stage_offset(n, STATS_SUM_LOW), 32'hffff_ffff, 32'hffff_ffff, "sum low");
      register_expect(stage_offset(n, STATS_SUM_HIGH), 32'hffff_ffff, 32'h1, "sum high");
      register_expect(stage_offset(n, STATS_SQUARES_LOW), 32'hffff_ffff, 32'hffff_ffff, "squares low");
      register_expect(stage_offset(n, STATS_SQUARES_HIGH), 32'hffff_ffff, 32'h1_0001, "squares high");

      // arrival time and the pixel side's busy time
      repeat (16) begin
        value = random_stats();
        stats_event(n, value);
        expect_arrival(n, value, "timed set");
        count = arrival_edges[n];
        stats_arrival_min = count < stats_arrival_min ? count : stats_arrival_min;
        stats_arrival_max = count > stats_arrival_max ? count : stats_arrival_max;
        while (pixel_busy[n] !== 1'b0) begin
          @(negedge clk);
        end
        count = busy_edges_after_load[n];
        stats_busy_min = count < stats_busy_min ? count : stats_busy_min;
        stats_busy_max = count > stats_busy_max ? count : stats_busy_max;
        wait_ring_cycles(random_below(4));
      end
    end

    if (stats_arrival_min != 3 || stats_arrival_max != 3 || stats_busy_min < STATS_BUSY_SHORTEST
        || stats_busy_max > STATS_BUSY_LONGEST) begin
      fail($sformatf("statistics arrived %0d..%0d ring edges after the hold load", stats_arrival_min,
                     stats_arrival_max));
    end else begin
      pass();
    end

    // a second set at every pixel cycle after the first: dropped and flagged while busy, else received
    advance_percent = 100;
    for (int gap = 1; gap <= 40; gap++) begin
      int     earlier_arrivals;
      stats_t second;
      earlier_arrivals = arrivals[0];
      second = random_stats();
      stats_event(0, random_stats());
      repeat (gap - 2) begin
        @(posedge clk);
      end
      stats_event(0, second);
      wait_ring_cycles(16);
      if (arrivals[0] - earlier_arrivals != (stats_dropped[0] === 1'b1 ? 1 : 2)) begin
        fail($sformatf("gap %0d: %0d arrivals with dropped %b", gap, arrivals[0] - earlier_arrivals,
                       stats_dropped[0]));
      end else if (stats_dropped[0] !== 1'b1 && stats_bank[0] !== second) begin
        fail($sformatf("gap %0d: second set not received", gap));
      end else if ((gap < STATS_BUSY_SHORTEST && stats_dropped[0] !== 1'b1)
                   || (gap > STATS_BUSY_LONGEST && stats_dropped[0] === 1'b1)) begin
        fail($sformatf("gap %0d: dropped %b", gap, stats_dropped[0]));
      end else begin
        pass();
      end
      rst_n = 1'b0;
      #40.0;
      rst_n = 1'b1;
      wait_ring_cycles(2);
    end
    advance_percent = 70;

    // groups of reads while sets arrive at random times
    fork
      begin
        repeat (40) begin
          stats_event(0, random_stats());
          repeat (random_below(60)) begin
            @(posedge clk);
          end
        end
      end
      begin
        repeat (120) begin
          register_read(stage_offset(0, STATS_SEQUENCE), words[0]);
          sequence_number = words[0][15:0];
          for (int r = 0; r < 4; r++) begin
            ring_send(1'b0, 1'b0, {NODE, stage_offset(0, STATS_SUM_LOW + r)}, 32'h0, id);
          end
          for (int r = 0; r < 4; r++) begin
            ring_wait(id - 3 + r, words[r], was_aborted);
          end
          if (!arrival_value[0].exists(sequence_number)) begin
            fail($sformatf("sequence %0d was never seen", sequence_number));
          end else if ({words[1][0], words[0]} !== arrival_value[0][sequence_number].sum
                       || {words[3][16:0], words[2]} !== arrival_value[0][sequence_number].squares) begin
            fail($sformatf("sums read after sequence %0d belong to another set", sequence_number));
          end else begin
            pass();
          end
        end
      end
    join

    // a set done while the previous one is in flight is dropped and flagged
    for (int n = 0; n < STAGES; n++) begin
      stats_t first;
      first = random_stats();
      fork
        stats_event(n, first);
        begin
          while (stats_done[n] !== 1'b1) begin
            @(negedge clk);
          end
          while (stats_done[n] !== 1'b0) begin
            @(negedge clk);
          end
          stats_event(n, random_stats());
        end
      join
      expect_arrival(n, first, "first of two close sets");
      wait_ring_cycles(20);
      if (stats_bank[n] !== first || stats_dropped[n] !== 1'b1) begin
        fail($sformatf("stage %0d: second close set not dropped", n));
      end else begin
        pass();
      end
      wait_ring_cycles(3);
      register_expect(STATUS, 32'h18, 32'h8 << n, "STATS_DROPPED");
      rst_n = 1'b0;
      #40.0;
      rst_n = 1'b1;
      wait_ring_cycles(4);
      register_expect(STATUS, 32'h18, 32'h0, "STATS_DROPPED after pixel reset");
    end
    commit_and_deliver("after pixel resets");
  endtask

  // each reset kind at every pixel cycle of a transfer
  task automatic test_reset_sweep();
    stats_t value;
    int     earlier;
    int     phase;
    bit     ring;
    bit     pixel;
    $display("test: reset sweep");

    for (int kind = 0; kind < 3; kind++) begin
      ring = kind != 1;
      pixel = kind != 0;
      for (int offset = 0; offset < 40; offset++) begin
        int id;
        int taken;
        write_random_set();
        earlier = deliveries;
        taken = commits_taken;
        ring_send(1'b1, 1'b0, {NODE, CONTROL}, 32'h1, id);
        while (commits_taken == taken) begin
          @(posedge clk);
        end
        repeat (offset) begin
          @(posedge clk);
        end
        #(0.3 + 0.1 * random_below(90));
        phase = config_phase();
        config_phase_hits[phase]++;
        config_kind_hits[kind][phase]++;
        pulse_resets(ring, pixel, random_below(2), random_below(2));
        wait_ready();
        if (ring) begin
          logic [31:0] status;
          register_read(STATUS, status);
          if (status[0] !== 1'b0) begin
            fail("COMMIT_BUSY set at the first read after a ring reset");
          end
        end
        wait_ring_cycles(6);
        if (phase == 0 && pixel && !ring && deliveries != earlier + 1) begin
          fail("commit waiting for the pixel side not delivered after a pixel reset");
        end
        drain();
        if (ring) begin
          for (int k = 0; k < 256; k += 4) begin
            if (writable_mask(8'(k)) != '0) begin
              register_expect(8'(k), 32'hffff_ffff, default_value(8'(k)), "default after ring reset");
            end
          end
        end
        wait_idle("after a reset in the commit handshake");
        write_random_set();
        commit_and_deliver("after a reset in the commit handshake");
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      ring = kind != 1;
      pixel = kind != 0;
      for (int offset = 0; offset < 48; offset++) begin
        stats_event(0, random_stats());
        repeat (offset) begin
          @(posedge clk);
        end
        #(0.3 + 0.1 * random_below(90));
        phase = stats_phase();
        stats_phase_hits[phase]++;
        stats_kind_hits[kind][phase]++;
        pulse_resets(ring, pixel, random_below(2), random_below(2));
        wait_ready();
        wait_ring_cycles(12);
        if (stats_dropped[0] !== 1'b0) begin
          fail("STATS_DROPPED set by a reset");
        end
        value = random_stats();
        stats_event(0, value);
        expect_arrival(0, value, "after a reset in the statistics handshake");
        wait_ring_cycles(8);
        if (ring) begin
          if (stats_sequence[0] > 16'd2) begin
            fail($sformatf("sequence %0d after a ring reset and one set", stats_sequence[0]));
          end
        end
      end
    end

    // each phase that the sweep missed for a reset kind, by waiting for it
    for (int kind = 0; kind < 3; kind++) begin
      ring = kind != 1;
      pixel = kind != 0;
      for (int target = 0; target < 4; target++) begin
        int waited;
        if (config_kind_hits[kind][target] == 0) begin
          write_random_set();
          register_write(CONTROL, 32'h1);
          waited = 0;
          while (config_phase() != target && waited < 4000) begin
            #0.5;
            waited++;
          end
          if (config_phase() == target) begin
            config_phase_hits[target]++;
            config_kind_hits[kind][target]++;
            pulse_resets(ring, pixel, 0, 0);
          end
          wait_ready();
          wait_ring_cycles(6);
          drain();
          wait_idle("after a reset in a chosen commit phase");
          write_random_set();
          commit_and_deliver("after a reset in a chosen commit phase");
        end
        if (stats_kind_hits[kind][target] == 0) begin
          stats_event(0, random_stats());
          waited = 0;
          while (stats_phase() != target && waited < 4000) begin
            #0.5;
            waited++;
          end
          if (stats_phase() == target) begin
            stats_phase_hits[target]++;
            stats_kind_hits[kind][target]++;
            pulse_resets(ring, pixel, 0, 0);
          end
          wait_ready();
          wait_ring_cycles(12);
          value = random_stats();
          stats_event(0, value);
          expect_arrival(0, value, "after a reset in a chosen statistics phase");
        end
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int target = 0; target < 4; target++) begin
        if (config_kind_hits[kind][target] == 0 || stats_kind_hits[kind][target] == 0) begin
          fail($sformatf("reset kind %0d never met phase %0d of the %s handshake", kind, target,
                         config_kind_hits[kind][target] == 0 ? "commit" : "statistics"));
        end
      end
    end

    for (int p = 0; p < 5; p++) begin
      $display("  commit handshake phase %0d: %0d resets; statistics handshake phase %0d: %0d resets", p,
               config_phase_hits[p], p, stats_phase_hits[p]);
      if (p < 4 && (config_phase_hits[p] == 0 || stats_phase_hits[p] == 0)) begin
        fail($sformatf("no reset in handshake phase %0d", p));
      end
    end
  endtask

  // a ring reset in mid-traffic and a request at the first cycle of ring_in_ready
  task automatic test_ring_reset_traffic();
    int          id;
    int          ids [$];
    logic [31:0] data;
    bit          was_aborted;
    int          aborted_count;
    $display("test: ring reset in traffic");

    repeat (8) begin
      ids.delete();
      for (int i = 0; i < 12; i++) begin
        ring_send(random32() % 2 == 1, 1'b0, {NODE, 8'h08 + 8'(4 * random_below(4))}, random32(), id);
        ids.push_back(id);
      end
      wait_ring_cycles(3 + random_below(6));
      #(random_below(40));
      pulse_resets(1'b1, 1'b0, random_below(3), 0);
      pending.delete();
      aborted_count = 0;
      foreach (ids[i]) begin
        if (aborted.exists(ids[i])) begin
          aborted_count++;
        end
      end
      if (aborted_count == 0) begin
        fail("a ring reset in traffic aborted nothing");
      end

      // requests presented while the node is in reset are dropped
      master_pause = 1'b1;
      ring_rst_n = 1'b0;
      @(posedge ring_clk);
      #2;
      ring_in_valid = 1'b1;
      ring_in_write = 1'b1;
      ring_in_done = 1'b0;
      ring_in_addr = {NODE, COHERENCE};
      ring_in_data = 32'h5a;
      wait_ring_cycles(4);
      #2;
      ring_in_valid = 1'b0;
      ring_rst_n = 1'b1;
      master_pause = 1'b0;

      // the first cycle of ring_in_ready
      wait (ring_in_ready === 1'b1);
      ring_send(1'b0, 1'b0, {NODE, COHERENCE}, 32'h0, id);
      ring_wait(id, data, was_aborted);
      if (was_aborted || data !== 32'd64) begin
        fail($sformatf("first request after ring reset: %08h, aborted %b", data, was_aborted));
      end else begin
        pass();
      end
    end
  endtask

  // random traffic, sets and resets of random length, then a clean check
  task automatic test_soak(input int rounds);
    $display("test: soak");
    for (int round = 0; round < rounds; round++) begin
      fork
        begin
          repeat (30) begin
            int          id;
            logic [15:0] addr;
            addr = {random_below(4) == 0 ? 8'(random32()) : NODE, 8'(4 * random_below(24))};
            if (random_below(8) == 0) begin
              addr[7:0] = CONTROL;
            end
            ring_send(random32() % 2 == 1, random_below(6) == 0, addr, random32() | 32'h1, id);
            wait_ring_cycles(random_below(3));
          end
        end
        begin
          for (int n = 0; n < STAGES; n++) begin
            stats_event(n, random_stats());
          end
        end
        begin
          wait_ring_cycles(random_below(60));
          #(random_below(40));
          case (random_below(4))
            0: pulse_resets(1'b1, 1'b0, random_below(20), 0);
            1: pulse_resets(1'b0, 1'b1, 0, random_below(80));
            2: pulse_resets(1'b1, 1'b1, random_below(20), random_below(80));
            default: begin
            end
          endcase
        end
      join
      wait_ready();
      drain();
      wait_ring_cycles(20);
    end

    // everything still works
    for (int n = 0; n < STAGES; n++) begin
      stats_t value;
      value = random_stats();
      stats_event(n, value);
      expect_arrival(n, value, "after the soak");
    end
    write_random_set();
    commit_and_deliver("after the soak");
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $fatal(1, "osrad_ring_tb: watchdog expired");
  end

  string test_name;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed * 32'h9e37_79b9);
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    model_reset();
    for (int n = 0; n < 2; n++) begin
      arrivals[n] = 0;
      last_event[n] = -1;
      fresh_after_reset[n] = 1'b1;
    end
    sequence_seen = '0;

    test_reset_pins();
    if (test_name == "all" || test_name == "registers") begin
      test_defaults();
      test_registers();
      test_offsets();
      test_pass_through();
    end
    if (test_name == "all" || test_name == "handshakes") begin
      test_commit();
      test_stats();
    end
    if (test_name == "all" || test_name == "resets") begin
      test_ring_reset_traffic();
      test_reset_sweep();
      test_soak(40);
    end

    wait_ring_cycles(10);
    $display("figure commit_delivery_clk_edges %0d..%0d", commit_delivery_min, commit_delivery_max);
    $display("figure commit_busy_ring_edges %0d..%0d", commit_busy_min, commit_busy_max);
    $display("figure stats_arrival_ring_edges %0d..%0d", stats_arrival_min, stats_arrival_max);
    $display("figure stats_busy_clk_edges %0d..%0d", stats_busy_min, stats_busy_max);
    $display("commits taken %0d, dropped %0d, deliveries %0d, arrivals %0d %0d", commits_taken,
             commits_dropped, deliveries, arrivals[0], arrivals[1]);
    $display("osrad_ring_tb STAGES=%0d test=%s: %0d checks, %0d errors", STAGES, test_name, checks, errors);
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
