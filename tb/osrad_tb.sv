`timescale 1ns / 1ps

module osrad_tb #(
  parameter int STAGES = 2
);

  localparam logic [7:0] NODE = 8'h10;
  localparam int POOL = 1 << 19;
  localparam int MAX_CASES = 64;
  localparam int MAX_TAGS = 1024;

  // register offsets
  localparam int CONTROL = 'h00;
  localparam int STATUS = 'h04;
  localparam int GEOMETRY = 'h08;
  localparam int RECT_BEAMS = 'h0C;
  localparam int RECT_SAMPLES = 'h10;
  localparam int COHERENCE = 'h14;
  localparam int BANK = 'h20;
  localparam int TIME_STEP = 'h20;
  localparam int SPECKLE_SCALE = 'h24;
  localparam int STATS_SEQUENCE = 'h28;
  localparam int STATS_SUM_LOW = 'h2C;
  localparam int STATS_SUM_HIGH = 'h30;
  localparam int STATS_SQUARES_LOW = 'h34;
  localparam int STATS_SQUARES_HIGH = 'h38;

  // stall patterns of either stream
  localparam int NONE = 0;
  localparam int RANDOM = 1;
  localparam int ALTERNATE = 2;
  localparam int LONG = 3;
  localparam int SWEEP = 4;

  // ring request outcome
  localparam int PENDING = 0;
  localparam int ANSWERED = 1;
  localparam int ABORTED = 2;

  logic clk;
  logic rst_n;
  logic [15:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tuser;
  wire s_axis_tready;
  wire [15:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic m_axis_tready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_done;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  wire ring_in_ready;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_done;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // sign-off runs the block with its default parameters, so only a build that defines BENCH_STAGES
  // passes the stage count on
`ifdef BENCH_STAGES
  osrad #(
    .STAGES(STAGES)
  ) dut (
`else
  osrad dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  int errors;
  bit scrambling;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("bench: %0.3f ns: %s", $realtime, message);
  endfunction

  // xorshift streams, one per process so that runs repeat in every simulator
  logic [31:0] rng_test;
  logic [31:0] rng_in;
  logic [31:0] rng_out;
  logic [31:0] rng_ring;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

  function automatic int pick(input int low, input int high);
    return low + below(rng_test, high - low + 1);
  endfunction

  // case list and expected data
  string case_name [MAX_CASES];
  int case_beams [MAX_CASES];
  int case_samples [MAX_CASES];
  int case_seed [MAX_CASES];
  int case_t0 [MAX_CASES];
  int case_q0 [MAX_CASES];
  int case_t1 [MAX_CASES];
  int case_q1 [MAX_CASES];
  int case_cc [MAX_CASES];
  int case_y0 [MAX_CASES];
  int case_y1 [MAX_CASES];
  int case_x0 [MAX_CASES];
  int case_x1 [MAX_CASES];
  string case_kind [MAX_CASES];
  string case_revision [MAX_CASES];
  int case_offset [MAX_CASES];
  bit case_loaded [MAX_CASES];
  int case_count;
  int pool_used;
  string revision;

  logic [16:0] in_pool [POOL];
  logic [16:0] out_pool [POOL];
  logic [64:0] stats_pool [MAX_CASES * 4];

  task automatic read_case_list();
    int fd;
    string line;
    string name;
    string kind;
    string rev;
    int values [12];
    int count;
    int cut;
    fd = $fopen("tests/cases/cases.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/cases.txt cannot be opened");
      return;
    end
    case_count = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      cut = line.len();
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#" && cut == line.len())
          cut = i;
      end
      line = line.substr(0, cut - 1);
      count = $sscanf(line, "%s %s %d %d %d %d %d %d %d %d %d %d %d %d %s", name, kind,
                      values[0], values[1], values[2], values[3], values[4], values[5],
                      values[6], values[7], values[8], values[9], values[10], values[11], rev);
      if (count <= 0)
        continue;
      if (count != 15 || case_count == MAX_CASES) begin
        fail($sformatf("unparsed case line: %s", line));
        continue;
      end
      case_name[case_count] = name;
      case_kind[case_count] = kind;
      case_beams[case_count] = values[0];
      case_samples[case_count] = values[1];
      case_seed[case_count] = values[2];
      case_t0[case_count] = values[3];
      case_q0[case_count] = values[4];
      case_t1[case_count] = values[5];
      case_q1[case_count] = values[6];
      case_cc[case_count] = values[7];
      case_y0[case_count] = values[8];
      case_y1[case_count] = values[9];
      case_x0[case_count] = values[10];
      case_x1[case_count] = values[11];
      case_revision[case_count] = rev;
      case_loaded[case_count] = 1'b0;
      case_count++;
    end
    $fclose(fd);
  endtask

  // a missing or short file leaves the marker bit 16 set
  function automatic int load_case(input string name);
    int id;
    int size;
    string base;
    id = -1;
    for (int i = 0; i < case_count; i++) begin
      if (case_name[i] == name)
        id = i;
    end
    if (id < 0) begin
      fail($sformatf("case %s is not in tests/cases/cases.txt", name));
      return 0;
    end
    if (case_loaded[id])
      return id;
    if (case_revision[id] != revision)
      fail($sformatf("case %s is revision %s, the run checks revision %s", name, case_revision[id], revision));
    size = case_beams[id] * case_samples[id];
    if (pool_used + size > POOL) begin
      fail($sformatf("case %s does not fit the expected-data pool", name));
      return id;
    end
    case_offset[id] = pool_used;
    for (int i = 0; i < size; i++) begin
      in_pool[pool_used + i] = 17'h10000;
      out_pool[pool_used + i] = 17'h10000;
    end
    for (int i = 0; i < 4; i++)
      stats_pool[id * 4 + i] = {1'b1, 64'd0};
    base = {"tests/cases/", name};
    $readmemh({base, ".in.hex"}, in_pool, pool_used, pool_used + size - 1);
    $readmemh({base, ".out1.hex"}, out_pool, pool_used, pool_used + size - 1);
    $readmemh({base, ".stats"}, stats_pool, id * 4, id * 4 + 3);
    if (in_pool[pool_used + size - 1][16])
      fail($sformatf("%s.in.hex holds fewer than %0d samples", base, size));
    if (out_pool[pool_used + size - 1][16])
      fail($sformatf("%s.out1.hex holds fewer than %0d samples", base, size));
    for (int i = 0; i < 4; i++) begin
      if (stats_pool[id * 4 + i][64])
        fail($sformatf("%s.stats lacks line %0d", base, i + 1));
    end
    pool_used = pool_used + size;
    case_loaded[id] = 1'b1;
    return id;
  endfunction

  function automatic bit same_set(input int a, input int b);
    return case_beams[a] == case_beams[b] && case_samples[a] == case_samples[b]
        && case_t0[a] == case_t0[b] && case_q0[a] == case_q0[b]
        && case_t1[a] == case_t1[b] && case_q1[a] == case_q1[b]
        && case_cc[a] == case_cc[b] && case_y0[a] == case_y0[b] && case_y1[a] == case_y1[b]
        && case_x0[a] == case_x0[b] && case_x1[a] == case_x1[b];
  endfunction

  // pixel domain
  int cycle;
  bit px_checks;
  bit px_in_reset;
  int px_reset_count;
  bit accept_allowed;
  real last_commit_sent_ns;
  real px_reset_ns;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (px_checks) begin
      if (!rst_n && px_in_reset) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low during the pixel reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not low during the pixel reset");
      end
      if (s_axis_tready === 1'b1 && !accept_allowed && $realtime > px_reset_ns)
        fail("s_axis_tready is high after a pixel reset before any set was delivered");
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
        fail($sformatf("unknown stream control output: tready %b tvalid %b tlast %b tuser %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail("m_axis_tdata is unknown while m_axis_tvalid is high");
    end
    px_in_reset = !rst_n;
  end

  // input stream
  typedef struct {
    int case_id;
    int tag;
    int junk;
    int bogus_user;
    bit random_last;
  } in_frame_t;

  in_frame_t in_queue [$];
  in_frame_t in_current;
  bit in_busy;
  int in_index;
  bit in_have;
  bit in_transfer;
  bit in_beat_sample;
  int in_beat_tag;
  int in_beat_position;
  logic [15:0] in_beat_data;
  bit in_beat_user;
  bit in_beat_last;
  int in_next_tag;
  int accepted_count [MAX_TAGS];
  int first_accept_cycle [MAX_TAGS];
  real first_accept_ns [MAX_TAGS];
  int accept_cycle [MAX_TAGS][$];
  bit measured [MAX_TAGS];
  int total_accepted;
  bit in_stop;

  int stall_mode [2];
  int stall_param [2];
  int stall_period [2];
  int stall_left [2];
  int stall_beats [2];
  int stall_trigger [2];
  bit stall_toggle [2];

  function automatic bit stall_now(input int side);
    int draw;
    if (stall_left[side] > 0) begin
      stall_left[side]--;
      return 1'b1;
    end
    case (stall_mode[side])
      RANDOM: begin
        draw = side == 0 ? below(rng_in, 1000) : below(rng_out, 1000);
        return draw < stall_param[side];
      end
      ALTERNATE: begin
        stall_toggle[side] = !stall_toggle[side];
        return stall_toggle[side];
      end
      LONG: begin
        draw = side == 0 ? below(rng_in, 1000) : below(rng_out, 1000);
        if (draw < stall_param[side]) begin
          draw = side == 0 ? below(rng_in, stall_period[side]) : below(rng_out, stall_period[side]);
          stall_left[side] = draw;
          return 1'b1;
        end
        return 1'b0;
      end
      SWEEP: begin
        if (stall_beats[side] % stall_period[side] == 0 && stall_beats[side] != stall_trigger[side]) begin
          stall_trigger[side] = stall_beats[side];
          stall_left[side] = (stall_beats[side] / stall_period[side]) % 6;
          return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic set_stalls(input int side, input int mode, input int param, input int period);
    stall_mode[side] = mode;
    stall_param[side] = param;
    stall_period[side] = period < 1 ? 1 : period;
    stall_left[side] = 0;
    stall_trigger[side] = -1;
  endtask

  function automatic int send_frame(input int case_id, input int junk, input int bogus_user, input bit random_last);
    in_frame_t frame;
    frame.case_id = case_id;
    frame.tag = in_next_tag % MAX_TAGS;
    frame.junk = junk;
    frame.bogus_user = bogus_user;
    frame.random_last = random_last;
    accepted_count[frame.tag] = 0;
    first_accept_cycle[frame.tag] = -1;
    accept_cycle[frame.tag].delete();
    measured[frame.tag] = 1'b0;
    in_next_tag++;
    in_queue.push_back(frame);
    return frame.tag;
  endfunction

  task automatic stream_abort();
    in_queue.delete();
    in_busy = 1'b0;
    in_have = 1'b0;
    in_transfer = 1'b0;
  endtask

  always @(negedge clk) begin
    int size;
    if (!scrambling) begin
      if (in_transfer) begin
        in_transfer = 1'b0;
        in_have = 1'b0;
        stall_beats[0]++;
        if (!accept_allowed)
          fail("the input accepted a sample after a pixel reset before any set was delivered");
        if (in_beat_sample) begin
          if (accepted_count[in_beat_tag] == 0) begin
            first_accept_cycle[in_beat_tag] = cycle;
            first_accept_ns[in_beat_tag] = $realtime;
          end
          accepted_count[in_beat_tag]++;
          total_accepted++;
          accept_cycle[in_beat_tag].push_back(cycle);
        end
      end
      if (!in_have && !in_stop && !stall_now(0)) begin
        if (!in_busy && in_queue.size() > 0) begin
          in_current = in_queue.pop_front();
          in_busy = 1'b1;
          in_index = 0;
        end
        if (in_busy) begin
          size = case_beams[in_current.case_id] * case_samples[in_current.case_id];
          in_have = 1'b1;
          in_beat_tag = in_current.tag;
          if (in_index < in_current.junk) begin
            in_beat_sample = 1'b0;
            in_beat_data = 16'(next_random(rng_in));
            in_beat_user = 1'b0;
            in_beat_last = next_random(rng_in) % 8 == 0;
          end else begin
            in_beat_sample = 1'b1;
            in_beat_position = in_index - in_current.junk;
            in_beat_data = in_pool[case_offset[in_current.case_id] + in_beat_position][15:0];
            in_beat_user = in_beat_position == 0 || in_beat_position == in_current.bogus_user;
            if (in_current.random_last)
              in_beat_last = next_random(rng_in) % 5 == 0;
            else
              in_beat_last = in_beat_position % case_samples[in_current.case_id] == case_samples[in_current.case_id] - 1;
          end
          in_index++;
          if (in_index == in_current.junk + size)
            in_busy = 1'b0;
        end
      end
      s_axis_tvalid = in_have;
      if (in_have) begin
        s_axis_tdata = in_beat_data;
        s_axis_tuser = in_beat_user;
        s_axis_tlast = in_beat_last;
      end else begin
        s_axis_tdata = 16'(next_random(rng_in));
        s_axis_tuser = next_random(rng_in) % 2 == 0;
        s_axis_tlast = next_random(rng_in) % 2 == 0;
      end
      in_transfer = in_have && s_axis_tready === 1'b1 && px_checks;
    end
  end

  // output stream and its checker
  typedef struct {
    int case0;
    int case1;
    int tag;
  } out_frame_t;

  out_frame_t out_queue [$];
  int out_position;
  int out_mismatch [2];
  int frames_done;
  bit frame_done [MAX_TAGS];
  int frame_match [MAX_TAGS];
  int first_out_cycle [MAX_TAGS];
  int last_out_cycle [MAX_TAGS];
  int leave_cycle [MAX_TAGS][$];
  real last_out_ns [MAX_TAGS];
  int out_transfers;
  int latency_max;
  int watch_position;
  int watch_cycle;
  bit out_held;
  logic [17:0] out_held_beat;
  int out_reset_seen;

  task automatic expect_frame(input int case0, input int case1, input int tag);
    out_frame_t frame;
    frame.case0 = case0;
    frame.case1 = case1;
    frame.tag = tag;
    frame_done[tag] = 1'b0;
    frame_match[tag] = -1;
    first_out_cycle[tag] = -1;
    leave_cycle[tag].delete();
    if (case1 >= 0) begin
      if (case_beams[case0] != case_beams[case1] || case_samples[case0] != case_samples[case1])
        fail("bench: two candidate cases differ in geometry");
      for (int i = 0; i < case_beams[case0] * case_samples[case0]; i++) begin
        if (in_pool[case_offset[case0] + i] != in_pool[case_offset[case1] + i]) begin
          fail("bench: two candidate cases differ in their input");
          break;
        end
      end
    end
    out_queue.push_back(frame);
  endtask

  task automatic output_flush();
    out_queue.delete();
    out_position = 0;
    out_mismatch[0] = 0;
    out_mismatch[1] = 0;
    out_held = 1'b0;
  endtask

  task automatic check_beat();
    out_frame_t frame;
    int width;
    int size;
    int x;
    int y;
    logic [15:0] expected;
    if (out_queue.size() == 0) begin
      fail($sformatf("output sample %h with no frame expected", m_axis_tdata));
      return;
    end
    frame = out_queue[0];
    width = case_samples[frame.case0];
    size = case_beams[frame.case0] * width;
    x = out_position % width;
    y = out_position / width;
    if (out_position == 0)
      first_out_cycle[frame.tag] = cycle + 1;
    if (m_axis_tuser !== (out_position == 0) || m_axis_tlast !== (x == width - 1))
      fail($sformatf("frame %0d (%s) beam %0d sample %0d: tuser %b tlast %b, expected %b %b", frame.tag,
                     case_name[frame.case0], y, x, m_axis_tuser, m_axis_tlast, out_position == 0, x == width - 1));
    for (int k = 0; k < 2; k++) begin
      if (k == 0 || frame.case1 >= 0) begin
        expected = out_pool[case_offset[k == 0 ? frame.case0 : frame.case1] + out_position][15:0];
        if (m_axis_tdata !== expected) begin
          out_mismatch[k]++;
          if (frame.case1 < 0 && out_mismatch[k] <= 5)
            fail($sformatf("frame %0d (%s) beam %0d sample %0d: output %h, expected %h", frame.tag,
                           case_name[frame.case0], y, x, m_axis_tdata, expected));
        end
      end
    end
    leave_cycle[frame.tag].push_back(cycle + 1);
    if (measured[frame.tag] && out_position < accept_cycle[frame.tag].size()
        && cycle + 1 - accept_cycle[frame.tag][out_position] > latency_max)
      latency_max = cycle + 1 - accept_cycle[frame.tag][out_position];
    if (out_position == watch_position && watch_cycle < 0)
      watch_cycle = cycle + 1;
    out_position++;
    if (out_position == size) begin
      if (frame.case1 < 0) begin
        frame_match[frame.tag] = out_mismatch[0] == 0 ? 0 : -1;
        if (out_mismatch[0] > 5)
          fail($sformatf("frame %0d (%s): %0d samples differ in all", frame.tag, case_name[frame.case0], out_mismatch[0]));
      end else begin
        frame_match[frame.tag] = out_mismatch[0] == 0 ? 0 : out_mismatch[1] == 0 ? 1 : -1;
        if (frame_match[frame.tag] < 0)
          fail($sformatf("frame %0d matches neither %s (%0d samples differ) nor %s (%0d)", frame.tag,
                         case_name[frame.case0], out_mismatch[0], case_name[frame.case1], out_mismatch[1]));
      end
      last_out_cycle[frame.tag] = cycle + 1;
      last_out_ns[frame.tag] = $realtime;
      frame_done[frame.tag] = 1'b1;
      frames_done++;
      void'(out_queue.pop_front());
      out_position = 0;
      out_mismatch[0] = 0;
      out_mismatch[1] = 0;
    end
  endtask

  always @(negedge clk) begin
    bit ready;
    if (px_checks && out_held && out_reset_seen == px_reset_count && rst_n) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the sample was taken");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_held_beat)
        fail($sformatf("held output sample changed from %h to %h", out_held_beat, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
    end
    ready = !stall_now(1);
    if (!scrambling)
      m_axis_tready = ready;
    out_held = 1'b0;
    if (px_checks && rst_n && m_axis_tvalid === 1'b1) begin
      if (ready) begin
        stall_beats[1]++;
        out_transfers++;
        check_beat();
      end else begin
        out_held = 1'b1;
        out_held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        out_reset_seen = px_reset_count;
      end
    end
  end

  // ring domain
  typedef struct {
    bit write;
    bit done;
    logic [15:0] addr;
    logic [31:0] data;
    int id;
    int sent;
  } ring_request_t;

  ring_request_t ring_send_queue [$];
  ring_request_t ring_flight [$];
  int ring_state [int];
  logic [31:0] ring_answer [int];
  int ring_next_id;
  int ring_cycle;
  bit ring_force;
  ring_request_t ring_forced;
  bit ring_checks;
  bit ring_in_reset;
  int ring_requests;

  always @(negedge ring_clk) begin
    ring_request_t request;
    logic [31:0] expected_data;
    bit expected_done;
    ring_cycle++;
    if (ring_checks) begin
      if (!ring_rst_n && ring_in_reset) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is not low during the ring reset");
        if (ring_in_ready !== 1'b0)
          fail("ring_in_ready is not low during the ring reset");
      end
      if ($isunknown({ring_out_valid, ring_in_ready, ring_out_done}))
        fail($sformatf("unknown ring control output: valid %b ready %b done %b", ring_out_valid, ring_in_ready, ring_out_done));
      if (ring_out_valid === 1'b1) begin
        if ($isunknown({ring_out_write, ring_out_addr}))
          fail("ring output is unknown while ring_out_valid is high");
        if (ring_flight.size() == 0 || ring_flight[0].sent + 2 != ring_cycle) begin
          fail($sformatf("ring output %h %h with no request due", ring_out_addr, ring_out_data));
        end else begin
          request = ring_flight.pop_front();
          expected_done = request.done || request.addr[15:8] == NODE;
          expected_data = request.data;
          if (request.addr[15:8] == NODE && !request.done && !request.write)
            expected_data = ring_out_data;
          if (ring_out_write !== request.write || ring_out_addr !== request.addr || ring_out_done !== expected_done
              || ring_out_data !== expected_data)
            fail($sformatf("ring request w%b d%b %h %h came back as w%b d%b %h %h", request.write, request.done,
                           request.addr, request.data, ring_out_write, ring_out_done, ring_out_addr, ring_out_data));
          ring_answer[request.id] = ring_out_data;
          ring_state[request.id] = ANSWERED;
        end
      end
      if (ring_flight.size() > 0 && ring_flight[0].sent + 2 < ring_cycle && ring_rst_n) begin
        request = ring_flight.pop_front();
        fail($sformatf("ring request %h %h was lost", request.addr, request.data));
        ring_state[request.id] = ABORTED;
      end
    end
    if (ring_in_ready !== 1'b1) begin
      while (ring_flight.size() > 0) begin
        request = ring_flight.pop_front();
        ring_state[request.id] = ABORTED;
      end
    end
    if (ring_in_ready === 1'b1 && ring_send_queue.size() > 0 && ring_checks) begin
      request = ring_send_queue.pop_front();
      request.sent = ring_cycle;
      ring_flight.push_back(request);
      ring_requests++;
      ring_in_valid = 1'b1;
      ring_in_write = request.write;
      ring_in_done = request.done;
      ring_in_addr = request.addr;
      ring_in_data = request.data;
      if (request.write && !request.done && request.addr == {NODE, 8'(CONTROL)} && request.data[0]) begin
        last_commit_sent_ns = $realtime;
        accept_allowed = 1'b1;
      end
    end else if (ring_force) begin
      ring_in_valid = 1'b1;
      ring_in_write = ring_forced.write;
      ring_in_done = ring_forced.done;
      ring_in_addr = ring_forced.addr;
      ring_in_data = ring_forced.data;
    end else if (!scrambling) begin
      ring_in_valid = 1'b0;
      ring_in_write = next_random(rng_ring) % 2 == 0;
      ring_in_done = next_random(rng_ring) % 2 == 0;
      ring_in_addr = next_random(rng_ring) % 2 == 0 ? {NODE, 8'(next_random(rng_ring))} : 16'(next_random(rng_ring));
      ring_in_data = next_random(rng_ring);
    end
    ring_in_reset = !ring_rst_n;
  end

  function automatic int ring_post(input bit write, input bit done, input logic [15:0] addr, input logic [31:0] data);
    ring_request_t request;
    request.write = write;
    request.done = done;
    request.addr = addr;
    request.data = data;
    request.id = ring_next_id;
    request.sent = 0;
    ring_next_id++;
    ring_state[request.id] = PENDING;
    ring_send_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ring_wait(input int id, output logic [31:0] data, output bit answered);
    int waited;
    waited = 0;
    while (ring_state[id] == PENDING && waited < 2000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_state[id] == PENDING)
      fail("ring request was neither sent nor answered within 2000 ring cycles");
    answered = ring_state[id] == ANSWERED;
    data = answered ? ring_answer[id] : 32'd0;
    ring_state.delete(id);
    if (answered)
      ring_answer.delete(id);
  endtask

  // register model; current_set is the case whose set the registers hold, or -1
  logic [31:0] reg_model [64];
  int current_set;

  function automatic logic [31:0] reg_mask(input int offset);
    case (offset)
      GEOMETRY: return 32'h03ff_01ff;
      RECT_BEAMS: return 32'h00ff_00ff;
      RECT_SAMPLES: return 32'h01ff_01ff;
      COHERENCE: return 32'h0000_00ff;
      TIME_STEP, TIME_STEP + BANK: return 32'h0000_00ff;
      SPECKLE_SCALE, SPECKLE_SCALE + BANK: return 32'h0000_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_default(input int offset);
    case (offset)
      GEOMETRY: return {6'd0, 10'd512, 7'd0, 9'd256};
      RECT_BEAMS: return {8'd0, 8'd255, 8'd0, 8'd0};
      RECT_SAMPLES: return {7'd0, 9'd511, 7'd0, 9'd0};
      COHERENCE: return 32'd64;
      TIME_STEP, TIME_STEP + BANK: return 32'd32;
      SPECKLE_SCALE, SPECKLE_SCALE + BANK: return 32'd1106;
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit stats_offset(input int offset);
    return (offset >= STATS_SEQUENCE && offset <= STATS_SQUARES_HIGH)
        || (offset >= STATS_SEQUENCE + BANK && offset <= STATS_SQUARES_HIGH + BANK);
  endfunction

  task automatic reg_model_reset();
    for (int i = 0; i < 64; i++)
      reg_model[i] = reg_default(i * 4);
  endtask

  task automatic reg_write(input int offset, input logic [31:0] data);
    int id;
    logic [31:0] answer;
    bit answered;
    id = ring_post(1'b1, 1'b0, {NODE, 8'(offset)}, data);
    ring_wait(id, answer, answered);
    if (!answered)
      fail($sformatf("register write %h was aborted", offset));
    else if (reg_mask(offset) != 0) begin
      reg_model[offset / 4] = data & reg_mask(offset);
      current_set = -1;
    end
  endtask

  task automatic reg_read(input int offset, output logic [31:0] data);
    int id;
    bit answered;
    id = ring_post(1'b0, 1'b0, {NODE, 8'(offset)}, {16'hdead, 16'(ring_next_id)});
    ring_wait(id, data, answered);
    if (!answered)
      fail($sformatf("register read %h was aborted", offset));
    else if ($isunknown(data))
      fail($sformatf("register read %h returned %h", offset, data));
  endtask

  task automatic reg_check(input int offset);
    logic [31:0] data;
    reg_read(offset, data);
    if (data !== reg_model[offset / 4])
      fail($sformatf("register %h reads %h, expected %h", offset, data, reg_model[offset / 4]));
  endtask

  // firmware
  task automatic wait_px(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic configure(input int id);
    int ids [$];
    logic [31:0] answer;
    bit answered;
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(GEOMETRY)}, {6'd0, 10'(case_samples[id]), 7'd0, 9'(case_beams[id])}));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(RECT_BEAMS)}, {8'd0, 8'(case_y1[id]), 8'd0, 8'(case_y0[id])}));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(RECT_SAMPLES)}, {7'd0, 9'(case_x1[id]), 7'd0, 9'(case_x0[id])}));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(COHERENCE)}, 32'(case_cc[id])));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(TIME_STEP)}, 32'(case_t0[id])));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(SPECKLE_SCALE)}, 32'(case_q0[id])));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(TIME_STEP + BANK)}, 32'(case_t1[id])));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(SPECKLE_SCALE + BANK)}, 32'(case_q1[id])));
    foreach (ids[i]) begin
      ring_wait(ids[i], answer, answered);
      if (!answered)
        fail("a configuration write was aborted");
    end
    reg_model[GEOMETRY / 4] = {6'd0, 10'(case_samples[id]), 7'd0, 9'(case_beams[id])};
    reg_model[RECT_BEAMS / 4] = {8'd0, 8'(case_y1[id]), 8'd0, 8'(case_y0[id])};
    reg_model[RECT_SAMPLES / 4] = {7'd0, 9'(case_x1[id]), 7'd0, 9'(case_x0[id])};
    reg_model[COHERENCE / 4] = 32'(case_cc[id]);
    reg_model[TIME_STEP / 4] = 32'(case_t0[id]);
    reg_model[SPECKLE_SCALE / 4] = 32'(case_q0[id]);
    reg_model[(TIME_STEP + BANK) / 4] = 32'(case_t1[id]);
    reg_model[(SPECKLE_SCALE + BANK) / 4] = 32'(case_q1[id]);
    current_set = id;
  endtask

  function automatic logic [31:0] commit_word();
    return revision == "B" ? 32'd3 : 32'd1;
  endfunction

  task automatic wait_commit_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    reg_read(STATUS, status);
    while (status[0] !== 1'b0 && polls < 200) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b0)
      fail("COMMIT_BUSY stays set");
  endtask

  task automatic commit();
    reg_write(CONTROL, commit_word());
    wait_commit_idle();
  endtask

  task automatic wait_accepted(input int tag, input int count);
    int waited;
    waited = 0;
    while (accepted_count[tag] < count && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    if (accepted_count[tag] < count)
      fail($sformatf("frame %0d: only %0d samples accepted, waited for %0d", tag, accepted_count[tag], count));
  endtask

  task automatic wait_frame(input int tag, input int limit);
    int waited;
    waited = 0;
    while (!frame_done[tag] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!frame_done[tag])
      fail($sformatf("frame %0d did not leave within %0d cycles (%0d samples out)", tag, limit, out_position));
  endtask

  function automatic int frame_limit(input int id);
    return 8 * (case_beams[id] + 3) * case_samples[id] + 4000;
  endfunction

  // statistics
  typedef struct {
    logic [15:0] sequence_number;
    logic [32:0] sum;
    logic [48:0] squares;
  } stats_read_t;

  int stats_expect [2][$];
  int stats_received [2];
  logic [15:0] stats_last_sequence [2];
  bit stats_stop;
  bit stats_running;

  task automatic read_sums(input int stage, inout stats_read_t result);
    logic [31:0] words [4];
    int ids [4];
    bit answered;
    for (int i = 0; i < 4; i++)
      ids[i] = ring_post(1'b0, 1'b0, {NODE, 8'(STATS_SUM_LOW + BANK * stage + 4 * i)}, {16'hdead, 16'(ring_next_id)});
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i], words[i], answered);
      if (!answered)
        fail("a statistics read was aborted");
    end
    if (words[1][31:1] != 0 || words[3][31:17] != 0)
      fail($sformatf("stage %0d statistics high words %h %h have bits set beyond the sums", stage, words[1], words[3]));
    result.sum = {words[1][0], words[0]};
    result.squares = {words[3][16:0], words[2]};
  endtask

  task automatic read_stats(input int stage, output stats_read_t result);
    logic [31:0] word;
    reg_read(STATS_SEQUENCE + BANK * stage, word);
    if (word[31:16] != 0)
      fail($sformatf("STATS_SEQUENCE%0d reads %h", stage, word));
    result.sequence_number = word[15:0];
    read_sums(stage, result);
  endtask

  function automatic bit stats_equal(input stats_read_t result, input int id, input int stage);
    return {31'd0, result.sum} === stats_pool[id * 4 + stage * 2][63:0]
        && {15'd0, result.squares} === stats_pool[id * 4 + stage * 2 + 1][63:0];
  endfunction

  task automatic check_stats(input stats_read_t result, input int id, input int stage, input string what);
    if (!stats_equal(result, id, stage))
      fail($sformatf("%s: stage %0d statistics of %s are %h %h, expected %h %h", what, stage, case_name[id],
                     result.sum, result.squares, stats_pool[id * 4 + stage * 2][63:0], stats_pool[id * 4 + stage * 2 + 1][63:0]));
  endtask

  // the banks hold no sums before their first set arrives, so only the sequence numbers are read here
  task automatic stats_base();
    logic [31:0] word;
    for (int stage = 0; stage < 2; stage++) begin
      reg_read(STATS_SEQUENCE + BANK * stage, word);
      stats_last_sequence[stage] = word[15:0];
      stats_received[stage] = 0;
      stats_expect[stage].delete();
    end
  endtask

  task automatic stats_expect_frame(input int id);
    stats_expect[0].push_back(id);
    stats_expect[1].push_back(id);
  endtask

  task automatic stats_poll();
    stats_read_t result;
    int delta;
    int index;
    for (int stage = 0; stage < 2; stage++) begin
      read_stats(stage, result);
      delta = int'(16'(result.sequence_number - stats_last_sequence[stage]));
      if (delta != 0) begin
        index = stats_received[stage] + delta - 1;
        stats_received[stage] += delta;
        stats_last_sequence[stage] = result.sequence_number;
        if (index >= stats_expect[stage].size())
          fail($sformatf("stage %0d delivered %0d statistics sets for %0d frames", stage, stats_received[stage], stats_expect[stage].size()));
        else
          check_stats(result, stats_expect[stage][index], stage, $sformatf("set %0d", index));
      end
    end
  endtask

  task automatic stats_monitor(input int gap);
    stats_running = 1'b1;
    while (!stats_stop) begin
      stats_poll();
      wait_ring(gap);
    end
    stats_running = 1'b0;
  endtask

  task automatic stats_finish();
    int polls;
    stats_stop = 1'b1;
    while (stats_running)
      wait_ring(1);
    polls = 0;
    while ((stats_received[0] < stats_expect[0].size() || stats_received[1] < stats_expect[1].size()) && polls < 40) begin
      stats_poll();
      wait_ring(4);
      polls++;
    end
    for (int stage = 0; stage < 2; stage++) begin
      if (stats_received[stage] != stats_expect[stage].size())
        fail($sformatf("stage %0d delivered %0d statistics sets for %0d frames", stage, stats_received[stage], stats_expect[stage].size()));
    end
    stats_stop = 1'b0;
  endtask

  task automatic check_no_drops();
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[1] || status[3] || status[4])
      fail($sformatf("STATUS reads %h: a commit or a statistics set was dropped", status));
  endtask

  // resets
  task automatic pixel_reset_assert();
    rst_n = 1'b0;
    px_reset_ns = $realtime;
    px_reset_count++;
    stream_abort();
    output_flush();
    accept_allowed = $realtime - last_commit_sent_ns < 16.0 * ring_period_ns;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    reg_model_reset();
    current_set = -1;
  endtask

  task automatic pixel_reset(input int length);
    #(pick(1, 999) * period_ns / 1000.0);
    pixel_reset_assert();
    #(length * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    #(pick(1, 999) * ring_period_ns / 1000.0);
    ring_reset_assert();
    #(length * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  // both resets last the minimum length, four cycles of their own clock
  task automatic release_resets(input bit pixel, input bit ring);
    if (pixel) begin
      #(4 * period_ns);
      rst_n = 1'b1;
    end
    if (ring) begin
      #(pixel ? 4 * ring_period_ns - 4 * period_ns : 4 * ring_period_ns);
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic wait_ring_ready();
    int waited;
    waited = 0;
    while (ring_in_ready !== 1'b1 && waited < 64) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_in_ready !== 1'b1)
      fail("ring_in_ready does not rise after the ring reset");
  endtask

  // power-up: both resets at the minimum length, optionally after scrambled traffic into a design never reset
  task automatic power_up(input bit scramble);
    px_checks = 1'b0;
    ring_checks = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    m_axis_tready = 1'b1;
    if (scramble) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      scrambling = 1'b1;
      repeat (120) begin
        @(negedge clk);
        s_axis_tvalid = next_random(rng_test) % 2 == 0;
        s_axis_tdata = 16'(next_random(rng_test));
        s_axis_tuser = next_random(rng_test) % 4 == 0;
        s_axis_tlast = next_random(rng_test) % 4 == 0;
        m_axis_tready = next_random(rng_test) % 2 == 0;
        ring_in_valid = next_random(rng_test) % 2 == 0;
        ring_in_write = next_random(rng_test) % 2 == 0;
        ring_in_done = next_random(rng_test) % 2 == 0;
        ring_in_addr = next_random(rng_test) % 2 == 0 ? {NODE, 8'(next_random(rng_test))} : 16'(next_random(rng_test));
        ring_in_data = next_random(rng_test);
      end
      #(pick(1, 999) * period_ns / 100.0);
      scrambling = 1'b0;
      s_axis_tvalid = 1'b0;
      ring_in_valid = 1'b0;
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      s_axis_tvalid = 1'b0;
      ring_in_valid = 1'b0;
      wait_px(2);
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    accept_allowed = 1'b0;
    reg_model_reset();
    current_set = -1;
    fork
      release_resets(1'b1, 1'b1);
    join_none
    @(negedge clk);
    px_checks = 1'b1;
    @(negedge ring_clk);
    ring_checks = 1'b1;
    wait (rst_n && ring_rst_n);
    wait_ring_ready();
  endtask

  // a list of frames back to back from an idle block; each later set is committed once stage 0 has
  // taken the frame before it (its third sample is accepted)
  task automatic play(input int ids [$], input bit stats);
    int tags [$];
    if (current_set < 0 || !same_set(current_set, ids[0])) begin
      configure(ids[0]);
      commit();
    end
    foreach (ids[k]) begin
      tags.push_back(send_frame(ids[k], 0, -1, 1'b0));
      expect_frame(ids[k], -1, tags[k]);
      if (stats)
        stats_expect_frame(ids[k]);
    end
    for (int k = 0; k + 1 < ids.size(); k++) begin
      if (!same_set(ids[k], ids[k + 1])) begin
        wait_accepted(tags[k], 3);
        configure(ids[k + 1]);
        commit();
      end
    end
    foreach (tags[k])
      wait_frame(tags[k], frame_limit(ids[k]) * (k + 1));
  endtask

  task automatic start(input int id);
    configure(id);
    commit();
  endtask

  task automatic settle();
    set_stalls(0, NONE, 0, 1);
    set_stalls(1, NONE, 0, 1);
    wait_px(300);
    if (out_queue.size() != 0)
      fail($sformatf("%0d frames are still expected at the end", out_queue.size()));
  endtask

  // workload: two full frames back to back with the output always ready; the power window closes once the
  // second frame's first beams have left, while the block is still busy, and the run then waits for the
  // rest of that frame so that the latency figure covers every sample of both
  localparam int WORKLOAD_BEAMS = 8;

  task automatic test_workload();
    int a;
    int b;
    int tag_a;
    int tag_b;
    int width;
    int waited;
    real busy_to_ns;
    a = load_case("phantom_full_a");
    b = load_case("phantom_full_b");
    width = case_samples[a];
    power_up(1'b0);
    start(a);
    stats_base();
    tag_a = send_frame(a, 0, -1, 1'b0);
    tag_b = send_frame(b, 0, -1, 1'b0);
    measured[tag_a] = 1'b1;
    measured[tag_b] = 1'b1;
    expect_frame(a, -1, tag_a);
    expect_frame(b, -1, tag_b);
    stats_expect_frame(a);
    stats_expect_frame(b);
    fork
      stats_monitor(200);
    join_none
    wait_frame(tag_a, frame_limit(a));
    waited = 0;
    while (out_position < WORKLOAD_BEAMS * width && waited < 20 * width) begin
      @(negedge clk);
      waited++;
    end
    if (out_position < WORKLOAD_BEAMS * width)
      fail($sformatf("the second frame has only %0d samples out", out_position));
    busy_to_ns = $realtime;
    wait_frame(tag_b, frame_limit(b));
    $display("FIGURE trip_cycles %0d", first_out_cycle[tag_b] - first_out_cycle[tag_a]);
    $display("FIGURE latency_cycles %0d", latency_max - 6 * width);
    $display("FIGURE busy_from_ns %0d", int'(first_accept_ns[tag_a]));
    $display("FIGURE busy_to_ns %0d", int'(busy_to_ns));
    note($sformatf("input side: frame starts %0d cycles apart, largest latency over both frames %0d cycles",
                   first_accept_cycle[tag_b] - first_accept_cycle[tag_a], latency_max));
    stats_finish();
    check_no_drops();
  endtask

  // back to back: frames with the input always valid and the output always ready, where every sample
  // leaves a fixed time after its transfer and stage 0 starts a frame once per period
  function automatic bit reset_set(input int id);
    return case_t0[id] == reg_default(TIME_STEP) && case_q0[id] == reg_default(SPECKLE_SCALE)
        && case_t1[id] == reg_default(TIME_STEP + BANK) && case_q1[id] == reg_default(SPECKLE_SCALE + BANK)
        && case_cc[id] == reg_default(COHERENCE) && case_y0[id] == 0 && case_y1[id] == 255
        && case_x0[id] == 0 && case_x1[id] == 511;
  endfunction

  // with one stage the block's output is the first stage's output of the case
  function automatic void load_first_stage(input int id);
    int size;
    string file;
    size = case_beams[id] * case_samples[id];
    file = {"tests/cases/", case_name[id], ".out0.hex"};
    for (int i = 0; i < size; i++)
      out_pool[case_offset[id] + i] = 17'h10000;
    $readmemh(file, out_pool, case_offset[id], case_offset[id] + size - 1);
    if (out_pool[case_offset[id] + size - 1][16])
      fail($sformatf("%s holds fewer than %0d samples", file, size));
  endfunction

  // stage 1's bank keeps a write only in a block of two stages
  task automatic check_stage_count();
    logic [31:0] answer;
    reg_write(TIME_STEP + BANK, 32'h5a);
    reg_read(TIME_STEP + BANK, answer);
    if ((answer === 32'h5a ? 2 : 1) != STAGES)
      fail($sformatf("TIME_STEP1 reads %h after a write of 5a, which does not fit the bench's STAGES = %0d", answer, STAGES));
    reg_write(TIME_STEP + BANK, reg_default(TIME_STEP + BANK));
  endtask

  task automatic back_to_back(input int ids [$]);
    int tags [$];
    bit applied [$];
    int beams;
    int width;
    int size;
    int steady;
    int limit;
    int tag;
    int first;
    int expected;
    int latency;
    int low;
    int high;
    int period;
    string frame;
    beams = case_beams[ids[0]];
    width = case_samples[ids[0]];
    size = beams * width;
    set_stalls(0, NONE, 0, 1);
    set_stalls(1, NONE, 0, 1);
    foreach (ids[k]) begin
      if (case_beams[ids[k]] != beams || case_samples[ids[k]] != width)
        fail("bench: the frames of one back-to-back group differ in geometry");
      if (STAGES == 1)
        load_first_stage(ids[k]);
      tags.push_back(send_frame(ids[k], 0, -1, 1'b0));
      expect_frame(ids[k], -1, tags[k]);
      applied.push_back(k > 0 && !same_set(ids[k - 1], ids[k]));
    end

    // a new set lands while the frame before it streams in
    for (int k = 1; k < ids.size(); k++) begin
      if (applied[k]) begin
        wait_accepted(tags[k - 1], 3);
        configure(ids[k]);
        commit();
        if (accepted_count[tags[k]] > 0)
          fail($sformatf("bench: the set of frame %0d of the group was delivered after the frame started", k + 1));
      end
    end
    foreach (tags[k])
      wait_frame(tags[k], frame_limit(ids[k]) * (k + 1));

    // the first samples are those transferred without a gap from (0, 0), at most two; they wait out
    // stage 0's two start cycles in the skid buffer
    steady = STAGES * (3 * width + 39);
    limit = STAGES * (3 * width + 48);
    foreach (tags[k]) begin
      tag = tags[k];
      frame = $sformatf("back-to-back frame %0d (%s, %0d x %0d)", k + 1, case_name[ids[k]], beams, width);
      if (accept_cycle[tag].size() != size || leave_cycle[tag].size() != size) begin
        fail($sformatf("%s: %0d samples transferred in and %0d out, expected %0d", frame, accept_cycle[tag].size(),
                       leave_cycle[tag].size(), size));
        continue;
      end
      first = 1;
      while (first < 2 && accept_cycle[tag][first] == accept_cycle[tag][0] + first)
        first++;
      low = leave_cycle[tag][0] - accept_cycle[tag][0];
      high = low;
      for (int p = 0; p < size; p++) begin
        latency = leave_cycle[tag][p] - accept_cycle[tag][p];
        expected = p < first ? steady + 2 : steady;
        low = latency < low ? latency : low;
        high = latency > high ? latency : high;
        if (latency > expected)
          fail($sformatf("%s beam %0d sample %0d: output %0d cycles after input, %0d late against %0d%s", frame, p / width,
                         p % width, latency, latency - expected, expected,
                         latency > limit ? $sformatf(", over the limit of %0d", limit) : ""));
        else if (latency < expected)
          fail($sformatf("%s beam %0d sample %0d: output %0d cycles after input, %0d early against %0d", frame, p / width,
                         p % width, latency, expected - latency, expected));
      end
      if (k > 0) begin
        period = beams * width + 3 * width + 38 + applied[k];
        if (first_accept_cycle[tag] - first_accept_cycle[tags[k - 1]] != period)
          fail($sformatf("%s starts %0d cycles after the frame before it at the input, expected %0d", frame,
                         first_accept_cycle[tag] - first_accept_cycle[tags[k - 1]], period));
      end
      note($sformatf("%s: latency %0d to %0d cycles, %0d first samples", frame, low, high, first));
    end
  endtask

  task automatic test_back_to_back();
    int a;
    int b;
    int c;
    int minimum;
    int minimum2;
    int first;
    int second;
    a = load_case("back_to_back_a");
    b = load_case("back_to_back_b");
    c = load_case("back_to_back_c");
    minimum = load_case("geometry_min");
    minimum2 = load_case("geometry_min2");
    first = load_case("frame_a");
    second = load_case("frame_b");
    if (!reset_set(a) || !same_set(a, b) || !same_set(a, c))
      fail("bench: the back_to_back cases do not all carry the reset set");
    power_up(1'b0);
    check_stage_count();

    // the reset set with only the geometry written
    reg_write(GEOMETRY, {6'd0, 10'(case_samples[a]), 7'd0, 9'(case_beams[a])});
    commit();
    back_to_back('{a, b, c});

    // the smallest frame, and a new set before each frame after the first
    start(minimum);
    back_to_back('{minimum, minimum2, minimum});
    start(first);
    back_to_back('{first, second, first});
    settle();
  endtask

  // stalls of both streams: random single cycles, alternating, long, and a sweep over every phase of a beam
  task automatic stall_group(input int mode_in, input int param_in, input int period_in, input int mode_out,
                             input int param_out, input int period_out, input int ids [$]);
    set_stalls(0, mode_in, param_in, period_in);
    set_stalls(1, mode_out, param_out, period_out);
    play(ids, 1'b1);
  endtask

  task automatic test_stalls();
    int a;
    int b;
    int c;
    int ids [$];
    if (seed % 2 == 1) begin
      a = load_case("stall_phantom");
      b = load_case("stall_small");
      c = load_case("phantom_small_a");
    end else begin
      a = load_case("stall_random");
      b = load_case("stall_checker");
      c = load_case("random_a");
    end
    power_up(1'b0);
    start(a);
    stats_base();
    fork
      stats_monitor(6);
    join_none
    stall_group(RANDOM, 250, 1, RANDOM, 250, 1, '{a, a, b});
    stall_group(ALTERNATE, 0, 1, ALTERNATE, 0, 1, '{b, a});
    stall_group(LONG, 20, 3 * case_samples[a], LONG, 20, 3 * case_samples[a], '{a, b, b});
    stall_group(SWEEP, 0, case_samples[b] + 1, SWEEP, 0, case_samples[b] - 1, '{b, b, a});
    stall_group(SWEEP, 0, case_samples[a] - 1, SWEEP, 0, case_samples[a] + 1, '{a, c});
    stall_group(NONE, 0, 1, RANDOM, 500, 1, '{c, a});
    stall_group(RANDOM, 500, 1, NONE, 0, 1, '{a, b});
    stall_group(ALTERNATE, 0, 1, RANDOM, 100, 1, '{b, b, b, a});
    stall_group(LONG, 5, 200, ALTERNATE, 0, 1, '{a, c});
    settle();
    stats_finish();
    check_no_drops();
  endtask

  // one frame then idle input, back-to-back frames with changing sets, and the stream's side bands
  task automatic test_frames();
    int a;
    int b;
    int c;
    int tag;
    a = load_case("frame_a");
    b = load_case("frame_b");
    c = load_case("frame_c");
    power_up(1'b0);
    start(a);
    stats_base();
    fork
      stats_monitor(8);
    join_none
    play('{a}, 1'b1);
    wait_px(2000);
    play('{a, b, a, c, b, c, c}, 1'b1);

    // input TLAST is ignored, a TUSER inside the frame is ignored, and samples before TUSER are dropped
    configure(b);
    commit();
    tag = send_frame(b, 37, 3 * case_samples[b] + 5, 1'b1);
    expect_frame(b, -1, tag);
    stats_expect_frame(b);
    wait_frame(tag, frame_limit(b));
    tag = send_frame(b, 5, 1, 1'b1);
    expect_frame(b, -1, tag);
    stats_expect_frame(b);
    wait_frame(tag, frame_limit(b));
    tag = send_frame(b, 0, case_beams[b] * case_samples[b] - 1, 1'b0);
    expect_frame(b, -1, tag);
    stats_expect_frame(b);
    wait_frame(tag, frame_limit(b));
    settle();
    stats_finish();
    check_no_drops();
  endtask

  // a commit between the two stages' frame starts, and commits while the handshake is busy
  task automatic test_commits();
    int a;
    int a2;
    int b;
    int c;
    int tag;
    int tags [$];
    int id;
    int ids [$];
    logic [31:0] status;
    logic [31:0] answer;
    bit answered;
    real commit_ns;
    a = load_case("commit_a");
    a2 = load_case("commit_a2");
    b = load_case("commit_b");
    c = load_case("commit_c");
    power_up(1'b0);
    configure(a);
    begin
      int sent;
      sent = ring_cycle;
      reg_write(CONTROL, commit_word());
      wait_commit_idle();
      note($sformatf("a commit to an idle block is idle again %0d ring cycles after it was sent", ring_cycle - sent));
    end
    stats_base();

    // from an idle block: the geometry changes after stage 0 has started and before stage 1 starts
    tags.delete();
    tags.push_back(send_frame(a, 0, -1, 1'b0));
    tags.push_back(send_frame(b, 0, -1, 1'b0));
    expect_frame(a, -1, tags[0]);
    expect_frame(b, -1, tags[1]);
    stats_expect_frame(a);
    stats_expect_frame(b);
    wait_accepted(tags[0], pick(3, case_samples[a]));
    configure(b);
    reg_write(CONTROL, commit_word());
    commit_ns = $realtime;
    wait_commit_idle();
    reg_read(STATUS, status);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS reads %h: the set committed during a frame is not pending", status));
    wait_frame(tags[0], frame_limit(a));
    if (commit_ns + 2 * ring_period_ns > first_accept_ns[tags[0]]
        + (first_out_cycle[tags[0]] - first_accept_cycle[tags[0]] - 3 * case_samples[a] - 39) * period_ns)
      fail("bench: the commit did not land before stage 1 started the frame");
    wait_frame(tags[1], frame_limit(b));
    wait_px(100);
    reg_read(STATUS, status);
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS reads %h: SET_PENDING stays set after the frame start", status));
    stats_poll();

    // back to back: the commit lands while stage 1 still flushes the frame before
    start(a);
    tags.delete();
    tags.push_back(send_frame(a, 0, -1, 1'b0));
    tags.push_back(send_frame(a2, 0, -1, 1'b0));
    tags.push_back(send_frame(b, 0, -1, 1'b0));
    expect_frame(a, -1, tags[0]);
    expect_frame(a2, -1, tags[1]);
    expect_frame(b, -1, tags[2]);
    stats_expect_frame(a);
    stats_expect_frame(a2);
    stats_expect_frame(b);
    configure(b);
    wait_accepted(tags[1], pick(3, case_samples[a]));
    commit();
    wait_frame(tags[2], 3 * frame_limit(b));
    stats_poll();

    // two sets delivered during one frame: the newer replaces the older, which is never applied
    start(a);
    tags.delete();
    tags.push_back(send_frame(a, 0, -1, 1'b0));
    tags.push_back(send_frame(b, 0, -1, 1'b0));
    expect_frame(a, -1, tags[0]);
    expect_frame(b, -1, tags[1]);
    stats_expect_frame(a);
    stats_expect_frame(b);
    wait_accepted(tags[0], 3);
    configure(c);
    commit();
    configure(b);
    commit();
    wait_frame(tags[1], 3 * frame_limit(b));
    stats_poll();

    // a second COMMIT in the next ring cycle is dropped and register writes during the handshake leave the
    // transfer register alone
    configure(c);
    ids.delete();
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(CONTROL)}, commit_word()));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(CONTROL)}, commit_word()));
    ids.push_back(ring_post(1'b0, 1'b0, {NODE, 8'(STATUS)}, 32'd0));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(GEOMETRY)}, {6'd0, 10'(case_samples[a]), 7'd0, 9'(case_beams[a])}));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(TIME_STEP)}, 32'(case_t0[a])));
    foreach (ids[i]) begin
      ring_wait(ids[i], answer, answered);
      if (!answered)
        fail("a ring request was aborted");
      if (i == 2 && answer[0] !== 1'b1)
        fail($sformatf("STATUS reads %h two ring cycles after COMMIT: COMMIT_BUSY is not set", answer));
    end
    reg_model[GEOMETRY / 4] = {6'd0, 10'(case_samples[a]), 7'd0, 9'(case_beams[a])};
    reg_model[TIME_STEP / 4] = 32'(case_t0[a]);
    current_set = -1;
    wait_commit_idle();
    reg_read(STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads %h after a commit while busy: COMMIT_DROPPED is not set", status));
    reg_write(STATUS, 32'hffff_fffd);
    reg_read(STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads %h: COMMIT_DROPPED was cleared by a write of 0", status));
    reg_write(STATUS, 32'h0000_0002);
    reg_read(STATUS, status);
    if (status !== 32'd0)
      fail($sformatf("STATUS reads %h after COMMIT_DROPPED was cleared", status));
    reg_check(GEOMETRY);
    reg_check(TIME_STEP);
    tag = send_frame(c, 0, -1, 1'b0);
    expect_frame(c, -1, tag);
    stats_expect_frame(c);
    wait_frame(tag, frame_limit(c));

    play('{a}, 1'b1);
    settle();
    stats_finish();
  endtask

  // speckle scale from the block's output statistics: 4096 * variance / mean^2 over the rectangle
  function automatic int next_scale(input stats_read_t result, input int id);
    logic [127:0] count;
    logic [127:0] sum;
    logic [127:0] squares;
    logic [127:0] scale;
    int beams;
    int samples;
    beams = (case_y1[id] < case_beams[id] - 1 ? case_y1[id] : case_beams[id] - 1) - case_y0[id] + 1;
    samples = (case_x1[id] < case_samples[id] - 1 ? case_x1[id] : case_samples[id] - 1) - case_x0[id] + 1;
    count = 128'(beams * samples);
    sum = 128'(result.sum);
    squares = 128'(result.squares);
    if (sum == 0)
      return 0;
    scale = 4096 * (count * squares - sum * sum) / (sum * sum);
    return scale > 65535 ? 65535 : int'(scale);
  endfunction

  // statistics: the rectangle at its bound with the next scale committed before the next frame, the read
  // shadow across a new arrival, dropped sets, and rectangles that are empty or reach past the frame
  task automatic test_statistics();
    int a;
    int b;
    int c;
    int d;
    int e;
    int empty;
    int outside;
    int tags [$];
    int scale;
    int polls;
    int ids [$];
    stats_read_t first;
    stats_read_t later;
    stats_read_t result;
    logic [31:0] status;
    logic [31:0] answer;
    bit answered;
    real commit_ns;
    a = load_case("stats_a");
    b = load_case("stats_b");
    c = load_case("stats_c");
    d = load_case("stats_d");
    e = load_case("stats_e");
    empty = load_case("empty_rect");
    power_up(1'b0);
    start(a);
    stats_base();

    // firmware turns stage 1's sums into both stages' scale before stage 0 starts the next frame
    tags.push_back(send_frame(a, 0, -1, 1'b0));
    tags.push_back(send_frame(b, 0, -1, 1'b0));
    expect_frame(a, -1, tags[0]);
    expect_frame(b, -1, tags[1]);
    read_stats(1, first);
    polls = 0;
    result = first;
    while (result.sequence_number == first.sequence_number && polls < 20000) begin
      reg_read(STATS_SEQUENCE + BANK, answer);
      result.sequence_number = answer[15:0];
      polls++;
    end
    read_sums(1, result);
    check_stats(result, a, 1, "rectangle at the bound");
    scale = next_scale(result, a);
    if (scale != case_q0[b] || scale != case_q1[b])
      fail($sformatf("bench: the scale from stats_a is %0d, stats_b carries %0d and %0d", scale, case_q0[b], case_q1[b]));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(SPECKLE_SCALE)}, 32'(scale)));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(SPECKLE_SCALE + BANK)}, 32'(scale)));
    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(CONTROL)}, commit_word()));
    foreach (ids[i])
      ring_wait(ids[i], answer, answered);
    reg_model[SPECKLE_SCALE / 4] = 32'(scale);
    reg_model[(SPECKLE_SCALE + BANK) / 4] = 32'(scale);
    current_set = -1;
    commit_ns = $realtime;
    if (accepted_count[tags[1]] >= 3)
      fail("the next scale was committed after stage 0 started the next frame");
    wait_accepted(tags[1], 3);
    note($sformatf("the next scale was committed %0d cycles before stage 0 started the next frame",
                   int'(($realtime - commit_ns) / period_ns)));
    wait_commit_idle();
    wait_frame(tags[1], 2 * frame_limit(b));
    read_stats(0, result);
    check_stats(result, b, 0, "after the bound");
    read_stats(1, result);
    check_stats(result, b, 1, "after the bound");
    stats_base();

    // a set that arrives between the sequence read and the sum reads does not tear the shadow
    configure(c);
    commit();
    tags.delete();
    tags.push_back(send_frame(c, 0, -1, 1'b0));
    tags.push_back(send_frame(e, 0, -1, 1'b0));
    expect_frame(c, -1, tags[0]);
    expect_frame(e, -1, tags[1]);
    wait_frame(tags[0], frame_limit(c));
    wait_ring(20);
    read_stats(1, first);
    check_stats(first, c, 1, "first of two");
    wait_frame(tags[1], frame_limit(e));
    wait_ring(20);
    read_sums(1, later);
    check_stats(later, c, 1, "shadow after a new arrival");
    read_stats(1, later);
    if (later.sequence_number != 16'(first.sequence_number + 1))
      fail($sformatf("STATS_SEQUENCE1 went from %0d to %0d over one frame", first.sequence_number, later.sequence_number));
    check_stats(later, e, 1, "second of two");

    // with the ring held in reset, the first set waits in the hold register and the next two are dropped
    ring_reset_assert();
    tags.delete();
    tags.push_back(send_frame(c, 0, -1, 1'b0));
    tags.push_back(send_frame(e, 0, -1, 1'b0));
    tags.push_back(send_frame(e, 0, -1, 1'b0));
    expect_frame(c, -1, tags[0]);
    expect_frame(e, -1, tags[1]);
    expect_frame(e, -1, tags[2]);
    wait_frame(tags[2], 3 * frame_limit(e));
    #(pick(1, 999) * ring_period_ns / 1000.0);
    ring_rst_n = 1'b1;
    wait_ring_ready();
    wait_ring(20);
    reg_read(STATUS, status);
    if (status[4:3] !== 2'b11)
      fail($sformatf("STATUS reads %h after two sets of each stage met a busy handshake", status));
    for (int stage = 0; stage < 2; stage++) begin
      read_stats(stage, result);
      if (result.sequence_number != 1)
        fail($sformatf("STATS_SEQUENCE%0d reads %0d after the ring reset, expected 1", stage, result.sequence_number));
      check_stats(result, c, stage, "held through a ring reset");
    end
    pixel_reset(4);
    wait_ring(12);
    reg_read(STATUS, status);
    if (status[4:3] !== 2'b00)
      fail($sformatf("STATUS reads %h after a pixel reset: STATS_DROPPED is not cleared", status));

    // an empty rectangle gives zero sums; a rectangle past the frame ends at its last sample
    start(empty);
    stats_base();
    play('{empty}, 1'b1);
    outside = load_case("geometry_min");
    configure(outside);
    commit();
    play('{outside}, 1'b1);
    settle();
    stats_finish();
    check_no_drops();
  endtask

  // every register over the ring, other nodes' and done requests, and the geometry limits
  function automatic bit readable(input int offset);
    return !stats_offset(offset) || offset == STATS_SEQUENCE || offset == STATS_SEQUENCE + BANK;
  endfunction

  task automatic check_all_registers();
    for (int i = 0; i < 64; i++) begin
      if (readable(i * 4))
        reg_check(i * 4);
    end
  endtask

  task automatic test_registers();
    int ids [$];
    logic [32:0] expected [$];
    int id;
    int offset;
    logic [31:0] data;
    logic [31:0] answer;
    bit answered;
    bit write;
    bit done;
    logic [7:0] node;
    int minimum;
    int minimum2;
    int tall;
    int wide;
    int ramp;
    int checkered;
    logic [31:0] status;
    minimum = load_case("geometry_min");
    minimum2 = load_case("geometry_min2");
    tall = load_case("geometry_tall");
    wide = load_case("geometry_wide");
    ramp = load_case("edge_ramp");
    checkered = load_case("edge_checker");
    power_up(1'b0);

    // defaults, then every offset but CONTROL written with random data, all ones and zeros
    check_all_registers();
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 1; i < 64; i++) begin
        data = pass == 0 ? next_random(rng_test) : pass == 1 ? 32'hffff_ffff : 32'd0;
        if (i * 4 == STATUS)
          data[1] = 1'b0;
        reg_write(i * 4, data);
      end
      check_all_registers();
    end
    reg_write(CONTROL, 32'hffff_fffe & ~commit_word());
    reg_check(STATUS);

    // offsets that are not multiples of four are not listed, so they read zero and take no write
    for (int i = 0; i < 40; i++) begin
      offset = 4 * below(rng_test, 64) + pick(1, 3);
      reg_write(offset, next_random(rng_test));
      reg_read(offset, answer);
      if (answer !== 32'd0)
        fail($sformatf("unlisted offset %h reads %h", offset, answer));
    end
    check_all_registers();

    // a pipelined mix of other nodes' requests, done requests to this node, and this node's reads and writes
    for (int i = 0; i < 300; i++) begin
      write = below(rng_test, 2) == 1;
      done = below(rng_test, 3) == 0;
      node = 8'(next_random(rng_test));
      if (node == NODE)
        node = NODE + 8'd1;
      if (below(rng_test, 3) == 0)
        node = NODE;
      if (node == NODE && !done) begin
        offset = 4 * pick(2, 31);
        if (stats_offset(offset) && !readable(offset))
          offset = GEOMETRY;
        if (stats_offset(offset))
          write = 1'b0;
        if (below(rng_test, 8) == 0)
          offset = offset + pick(1, 3);
      end else begin
        offset = below(rng_test, 256);
      end
      data = next_random(rng_test);
      ids.push_back(ring_post(write, done, {node, 8'(offset)}, data));
      if (node == NODE && !done && write && reg_mask(offset) != 0)
        reg_model[offset / 4] = data & reg_mask(offset);
      expected.push_back({node == NODE && !done && !write, offset % 4 == 0 ? reg_model[offset / 4 % 64] : 32'd0});
      if (below(rng_test, 4) == 0)
        wait_ring(below(rng_test, 4));
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], answer, answered);
      if (!answered)
        fail("a request of the pipelined mix was aborted");
      else if (expected[i][32] && answer !== expected[i][31:0])
        fail($sformatf("pipelined read %0d returned %h, expected %h", i, answer, expected[i][31:0]));
    end
    current_set = -1;
    check_all_registers();

    // a request that waits for ring_in_ready in the first cycle after the ring reset ends
    fork
      ring_reset(4);
      begin
        wait (!ring_rst_n);
        id = ring_post(1'b0, 1'b0, {NODE, 8'(GEOMETRY)}, 32'd0);
      end
    join
    ring_wait(id, answer, answered);
    if (!answered || answer !== reg_default(GEOMETRY))
      fail($sformatf("the first read after the ring reset returned %h (answered %b)", answer, answered));
    check_all_registers();

    // a request presented against the protocol while ring_in_ready is low is neither served nor passed
    ring_forced.write = 1'b1;
    ring_forced.done = 1'b0;
    ring_forced.addr = {NODE, 8'(TIME_STEP)};
    ring_forced.data = 32'h55;
    @(negedge ring_clk);
    ring_force = 1'b1;
    ring_reset(4);
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_force = 1'b0;
    wait_ring_ready();
    wait_ring(4);
    check_all_registers();

    // geometry limits and beam edges; the default rectangle reaches past each frame
    start(minimum);
    wait_ring(8);
    reg_read(STATUS, status);
    if (status !== 32'd0)
      fail($sformatf("STATUS reads %h after a commit to an idle block", status));
    stats_base();
    fork
      stats_monitor(5);
    join_none
    play('{minimum, minimum2, minimum}, 1'b1);
    play('{tall}, 1'b1);
    play('{wide}, 1'b1);
    play('{ramp, checkered}, 1'b1);
    settle();
    stats_finish();
    check_no_drops();
  endtask

  // reset tests
  // after a pixel reset the input stays not ready until firmware commits again
  task automatic recommit(input int delay);
    wait_ring(delay);
    wait_commit_idle();
    reg_write(CONTROL, commit_word());
    wait_commit_idle();
  endtask

  // after a pixel reset no statistics set may arrive before a rectangle ends: stage 0's would arrive
  // within 12 ring cycles of the next frame's start, stage 1's within 40, and both rectangles end later
  task automatic check_quiet_start(input int tag);
    logic [31:0] word;
    logic [15:0] base [2];
    for (int stage = 0; stage < 2; stage++) begin
      reg_read(STATS_SEQUENCE + BANK * stage, word);
      base[stage] = word[15:0];
    end
    wait_accepted(tag, 1);
    wait_ring(12);
    for (int stage = 0; stage < 2; stage++) begin
      reg_read(STATS_SEQUENCE + BANK * stage, word);
      if (word[15:0] !== base[stage])
        fail($sformatf("STATS_SEQUENCE%0d went from %0d to %0d at a frame start after a pixel reset", stage, base[stage], word[15:0]));
    end
    wait_ring(24);
    reg_read(STATS_SEQUENCE + BANK, word);
    if (word[15:0] !== base[1])
      fail($sformatf("STATS_SEQUENCE1 went from %0d to %0d at a frame start after a pixel reset", base[1], word[15:0]));
  endtask

  task automatic test_resets();
    int a;
    int b;
    int c;
    int tag;
    int variant;
    int id;
    real delay;
    logic [31:0] answer;
    bit answered;
    stats_read_t earlier;
    stats_read_t later;
    a = load_case("reset_a");
    b = load_case("reset_b");
    c = load_case("reset_c");
    power_up(1'b1);
    start(c);
    play('{c}, 1'b0);

    // pixel reset alone in mid-frame; the rest of the frame follows without TUSER and must be dropped
    for (int round = 0; round < 3; round++) begin
      tag = send_frame(c, 0, -1, 1'b0);
      expect_frame(c, -1, tag);
      wait_accepted(tag, pick(1, case_beams[c] * case_samples[c] - 1));
      wait_px(pick(0, 40));
      #(pick(1, 999) * period_ns / 1000.0);
      pixel_reset_assert();
      tag = send_frame(c, case_beams[c] * case_samples[c] - pick(0, 100), -1, 1'b0);
      expect_frame(c, -1, tag);
      #(4 * period_ns);
      rst_n = 1'b1;
      recommit(pick(2, 20));
      wait_frame(tag, 2 * frame_limit(c));
    end

    // ring reset alone in mid-frame: the frame finishes on its set, and the first request waits for ready
    for (int round = 0; round < 2; round++) begin
      tag = send_frame(c, 0, -1, 1'b0);
      expect_frame(c, -1, tag);
      wait_accepted(tag, pick(1, case_beams[c] * case_samples[c] - 1));
      fork
        ring_reset(4);
        begin
          wait (!ring_rst_n);
          id = ring_post(1'b0, 1'b0, {NODE, 8'(GEOMETRY)}, 32'd0);
        end
      join
      ring_wait(id, answer, answered);
      if (!answered || answer !== reg_default(GEOMETRY))
        fail($sformatf("the first read after the ring reset returned %h (answered %b)", answer, answered));
      reg_check(TIME_STEP);
      reg_check(RECT_SAMPLES);
      reg_read(STATS_SEQUENCE, answer);
      if (answer > 1)
        fail($sformatf("STATS_SEQUENCE0 reads %0d after a ring reset", answer));
      wait_frame(tag, 2 * frame_limit(c));
      start(c);
    end

    // both resets together at the minimum length with the stream presented through them
    tag = send_frame(c, 0, -1, 1'b0);
    expect_frame(c, -1, tag);
    wait_accepted(tag, pick(1, case_beams[c] * case_samples[c] - 1));
    #(pick(1, 999) * period_ns / 1000.0);
    pixel_reset_assert();
    ring_reset_assert();
    tag = send_frame(c, 0, -1, 1'b0);
    expect_frame(c, -1, tag);
    release_resets(1'b1, 1'b1);
    wait_ring_ready();
    start(c);
    wait_frame(tag, 2 * frame_limit(c));

    // each reset in each phase of the commit handshake; set a is applied and set b is being committed
    start(a);
    play('{a}, 1'b0);
    for (int point = 0; point < 30; point++) begin
      variant = point % 3;
      configure(b);
      id = ring_post(1'b1, 1'b0, {NODE, 8'(CONTROL)}, commit_word());
      while (ring_send_queue.size() != 0)
        @(negedge ring_clk);
      delay = (point / 3) * ring_period_ns + pick(0, 999) * ring_period_ns / 1000.0;
      #(delay);
      if (variant != 1)
        ring_reset_assert();
      if (variant != 0)
        pixel_reset_assert();
      release_resets(variant != 0, variant != 1);
      ring_wait(id, answer, answered);
      wait_ring_ready();
      tag = send_frame(a, 0, -1, 1'b0);
      if (variant == 0) begin
        expect_frame(a, b, tag);
      end else begin
        expect_frame(b, -1, tag);
        if (variant == 2)
          configure(b);
        recommit(pick(0, 8));
      end
      wait_frame(tag, 2 * frame_limit(a));
      start(a);
    end

    // each reset in each phase of stage 1's statistics handshake, which starts near output sample (1, 10)
    start(a);
    play('{a}, 1'b0);
    for (int point = 0; point < 27; point++) begin
      variant = point % 3;
      read_stats(1, earlier);
      tag = send_frame(a, 0, -1, 1'b0);
      expect_frame(a, -1, tag);
      watch_position = case_samples[a] + 10;
      watch_cycle = -1;
      while (watch_cycle < 0)
        @(negedge clk);
      if (variant == 0)
        delay = (point / 3) * ring_period_ns + pick(0, 999) * ring_period_ns / 1000.0;
      else
        delay = (point / 3) * 6 * period_ns - 8 * period_ns + pick(0, 999) * period_ns / 1000.0;
      if (delay > 0)
        #(delay);
      if (variant != 1)
        ring_reset_assert();
      if (variant != 0)
        pixel_reset_assert();
      release_resets(variant != 0, variant != 1);
      wait_ring_ready();
      wait_ring(24);
      read_stats(1, later);
      if (variant == 1) begin
        if (later.sequence_number == 16'(earlier.sequence_number + 1))
          check_stats(later, a, 1, "after a pixel reset in the handshake");
        else if (later.sequence_number != earlier.sequence_number)
          fail($sformatf("STATS_SEQUENCE1 went from %0d to %0d over a pixel reset", earlier.sequence_number, later.sequence_number));
      end else begin
        if (later.sequence_number == 1)
          check_stats(later, a, 1, "after a ring reset in the handshake");
        else if (later.sequence_number != 0)
          fail($sformatf("STATS_SEQUENCE1 reads %0d after a ring reset", later.sequence_number));
        read_stats(0, later);
        if (later.sequence_number != 0)
          fail($sformatf("STATS_SEQUENCE0 reads %0d after a ring reset with no frame in stage 0", later.sequence_number));
      end
      if (variant == 0) begin
        wait_frame(tag, 2 * frame_limit(a));
        start(a);
      end else begin
        if (variant == 2)
          configure(a);
        recommit(0);
        tag = send_frame(a, 0, -1, 1'b0);
        expect_frame(a, -1, tag);
        check_quiet_start(tag);
        wait_frame(tag, frame_limit(a));
      end
    end
    watch_position = -1;

    // a pixel reset in each half cycle around stage 0's statistics event, which follows the frame's
    // last input sample by about 11 flush steps and the stage's drain
    for (int point = 0; point < 48; point++) begin
      tag = send_frame(a, 0, -1, 1'b0);
      expect_frame(a, -1, tag);
      wait_accepted(tag, case_beams[a] * case_samples[a]);
      wait_px(32 + point / 2);
      #((300 + 500 * (point % 2) + pick(0, 199)) * period_ns / 1000.0);
      pixel_reset_assert();
      release_resets(1'b1, 1'b0);
      wait_ring(24);
      recommit(0);
      tag = send_frame(a, 0, -1, 1'b0);
      expect_frame(a, -1, tag);
      check_quiet_start(tag);
      wait_frame(tag, frame_limit(a));
    end
    settle();
  endtask

  // four-state rule: no control output is unknown once its domain's reset has acted
  task automatic test_unknown();
    int a;
    a = load_case("geometry_min");
    power_up(1'b0);
    start(a);
    play('{a, a}, 1'b0);
    settle();
  endtask

  // clocks; the ring clock runs slightly off 40 ns so that its phase drifts through the pixel clock
  task automatic start_clocks();
    clk = 1'b0;
    ring_clk = 1'b0;
    ring_period_ns = 40.0 * (1.0 + (7 + (seed % 13)) * 0.0001);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.0 + (seed % 37) * 0.77);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // verdict
  task automatic finish_run();
    $display("bench: %0d cycles, %0d samples in, %0d out, %0d frames, %0d ring requests", cycle, total_accepted,
             out_transfers, frames_done, ring_requests);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("revision=%s", revision))
      revision = "A";
    rng_test = 32'h9e3779b9 ^ (seed * 32'h01000193);
    rng_in = 32'h85ebca6b ^ (seed * 32'h00010001);
    rng_out = 32'hc2b2ae35 ^ (seed * 32'h00100101);
    rng_ring = 32'h27d4eb2f ^ (seed * 32'h01010001);
    void'(next_random(rng_test));
    void'(next_random(rng_in));
    void'(next_random(rng_out));
    void'(next_random(rng_ring));
    if (STAGES != 2 && test_name != "back_to_back")
      fail($sformatf("test %s runs with two stages only", test_name));
    cycle = 0;
    ring_cycle = 0;
    px_checks = 1'b0;
    ring_checks = 1'b0;
    px_in_reset = 1'b0;
    ring_in_reset = 1'b0;
    px_reset_count = 0;
    accept_allowed = 1'b0;
    last_commit_sent_ns = -1.0e9;
    px_reset_ns = 0.0;
    in_busy = 1'b0;
    in_have = 1'b0;
    in_transfer = 1'b0;
    in_stop = 1'b0;
    in_next_tag = 0;
    total_accepted = 0;
    frames_done = 0;
    out_position = 0;
    out_mismatch[0] = 0;
    out_mismatch[1] = 0;
    out_transfers = 0;
    out_held = 1'b0;
    out_reset_seen = 0;
    latency_max = 0;
    watch_position = -1;
    watch_cycle = -1;
    ring_next_id = 0;
    ring_requests = 0;
    ring_force = 1'b0;
    stats_stop = 1'b0;
    stats_running = 1'b0;
    scrambling = 1'b0;
    current_set = -1;
    pool_used = 0;
    for (int side = 0; side < 2; side++) begin
      stall_beats[side] = 0;
      stall_toggle[side] = 1'b0;
      set_stalls(side, NONE, 0, 1);
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'd0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_addr = 16'd0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    start_clocks();
    read_case_list();
    $display("bench: test %s, seed %0d, pixel clock %0.3f ns, ring clock %0.4f ns", test_name, seed, period_ns, ring_period_ns);
    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "stalls": test_stalls();
      "frames": test_frames();
      "commits": test_commits();
      "statistics": test_statistics();
      "registers": test_registers();
      "resets": test_resets();
      "unknown": test_unknown();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    real limit_ns;
    #1;
    limit_ns = test_name == "workload" ? 4.0e6 : 2.0e6;
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    finish_run();
  end

endmodule
