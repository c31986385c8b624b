// Self-checking top-level testbench of demap_top
`timescale 1ns/1ps
module demap_tb;
  import tb_pkg::*;

  localparam int SCAN_CHAINS = demap_pkg::TOP_SCAN_CHAINS;
  localparam int REPLAY_LINES = 16384;
  localparam int CONFIG_LINES = 12;
  localparam int SWEEP_CASES = 160;
  localparam int SWEEP_FRAMES = SWEEP_CASES;
  localparam int SWEEP_CYCLES = 179;

  // clocks
  real period_ns = 0.912;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  int cycle = 0;

  // DUT ports
  logic rst_n = 1'b0;
  logic axi_aresetn;
  logic sym_valid = 1'b0;
  logic [1023:0] sym_amp = '0;
  logic [511:0] sym_sign = '0;
  logic [767:0] col_data;
  logic [2:0] col_valid;
  logic col_sf_start;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic alarm_lof;
  logic alarm_parse;
  logic alarm_lost_word;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  demap_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .sym_valid(sym_valid),
    .sym_amp(sym_amp),
    .sym_sign(sym_sign),
    .col_data(col_data),
    .col_valid(col_valid),
    .col_sf_start(col_sf_start),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .alarm_lof(alarm_lof),
    .alarm_parse(alarm_parse),
    .alarm_lost_word(alarm_lost_word),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  axi_lite_master u_axi (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  // axi_aclk rises with every other rising edge of clk, in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      note("no +period_ns given, clk period 0.912 ns");
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      axi_aclk = ~axi_aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic real clock_time_ns(int clock);
    return (clock - 1) * period_ns + period_ns / 2.0;
  endfunction

  // Bench state

  scoreboard sb = new();
  aligner_model aligner = new();
  frame_plan plans [int];
  superframe current = null;
  int frame_count = 0;
  int position = SF_CYCLES;
  int driven_index = -1;
  int driven_position = -1;
  int default_mode = MODE_RANDOM;
  int default_permille = 600;
  bit traffic = 0;
  bit restart_stream = 0;
  int gap_left = 0;
  int gap_permille = 0;
  logic core_reset_level = 1'b0;
  bit reset_timeline [TIMELINE_SIZE];
  bit checks_armed = 0;
  int watchdog_clocks = 20000;
  string test_name = "workload";
  bit verbose = 0;
  int words_out = 0;
  int starts_out = 0;
  logic last_alarm_lof = 1'b0;
  int alarm_lof_rise = -1;

  // model of lock, sticky bits, counters and alarms
  int lock_changed = 0;
  int lof_clock = -1;
  bit sticky [5];
  int sticky_changed [5];
  int sticky_latency [5];
  int short_level = 0;
  bit alarm_checking = 1;
  bit lost_known = 1;
  int superframe_count = 0;
  int superframe_unsure = 0;
  logic [2:0] expected_alarm = 3'b000;
  int alarm_changed [3];
  int alarm_latency [3];

  // register model
  bit shadow_enable = 0;
  int shadow_codebook = 0;
  int shadow_words = MAX_WORDS;
  logic [255:0] shadow_parity = {8{PARITY_RESET}};
  logic [2:0] shadow_mask = 3'b111;
  int enable_change_clock = -1000;
  bit enable_pending = 0;
  int enable_settle_clock = -1000;
  logic [1:0] write_resp_expected [$];
  bit write_enable_change [$];
  logic [1:0] read_resp_expected [$];
  logic [31:0] read_data_expected [$];
  logic [31:0] read_data_mask [$];

  // clocks of the last write accepted and of the last axi_aclk edge with
  // axi_aresetn low, and how many such edges there have been
  int write_taken_clock = -1;
  int axi_reset_clock = -1;
  int axi_reset_edges = 0;

  // replay of model cases
  bit replay_active = 0;
  bit replay_checking = 0;
  int replay_line = 0;
  int replay_lines = 0;
  int replay_words = 0;
  int replay_seen = 0;
  int replay_frame_left = 0;
  int replay_frame_words = 0;
  logic [1539:0] replay_symbols [REPLAY_LINES];
  logic [255:0] replay_expected [REPLAY_LINES];
  logic [31:0] replay_config [CONFIG_LINES];

  initial begin
    for (int i = 0; i < 5; i++) begin
      sticky[i] = 0;
      sticky_changed[i] = 0;
      sticky_latency[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      alarm_changed[i] = 0;
      alarm_latency[i] = EVENT_ALARM_LATENCY;
    end
    for (int t = 0; t < TIMELINE_SIZE; t++)
      reset_timeline[t] = 1'b0;
  end

  // Status and alarm model

  function automatic void update_alarms(int latency);
    logic [2:0] wanted;
    wanted = {sticky[STATUS_LOST], sticky[STATUS_PARSE], sticky[STATUS_LOF]} & shadow_mask;
    for (int i = 0; i < 3; i++)
      if (wanted[i] != expected_alarm[i]) begin
        alarm_changed[i] = cycle;
        alarm_latency[i] = latency;
      end
    expected_alarm = wanted;
  endfunction

  function automatic void set_sticky(int index, bit value, int latency);
    if (sticky[index] != value) begin
      sticky_changed[index] = cycle;
      sticky_latency[index] = latency;
    end
    sticky[index] = value;
    update_alarms(latency);
  endfunction

  function automatic void clear_status_model(int latency);
    for (int i = STATUS_LOF; i <= STATUS_SHORT; i++)
      if (sticky[i]) begin
        sticky[i] = 0;
        sticky_changed[i] = cycle;
        sticky_latency[i] = latency;
      end
    superframe_count = 0;
    superframe_unsure = 0;
    sb.clear_counts();
    sb.short_status_cleared();
    update_alarms(latency);
  endfunction

  function automatic void check_alarms();
    string alarm_names [3];
    logic [2:0] seen;
    alarm_names = '{"alarm_lof", "alarm_parse", "alarm_lost_word"};
    if (!alarm_checking)
      return;
    seen = {alarm_lost_word, alarm_parse, alarm_lof};
    for (int i = 0; i < 3; i++) begin
      if (i == 2 && !lost_known)
        continue;
      if (cycle - alarm_changed[i] > alarm_latency[i] && seen[i] !== expected_alarm[i])
        fail($sformatf("%s is %b, expected %b since clock %0d", alarm_names[i],
                       seen[i], expected_alarm[i], alarm_changed[i]));
    end
  endfunction

  // Register model, at every rising axi_aclk edge

  // An ENABLE change may act from the clock in which its write is taken
  // until ENABLE_LATENCY clocks after its response; an AXI reset counts from
  // its first edge.
  function automatic int enable_activity(int clock);
    if (enable_pending || clock <= enable_settle_clock)
      return 2;
    return shadow_enable ? 1 : 0;
  endfunction

  function automatic bit set_enable(bit value, bit by_write);
    bit changed;
    changed = (value != shadow_enable);
    if (changed) begin
      enable_change_clock = cycle;
      sb.make_unsure(cycle, current);
      if (by_write)
        enable_pending = 1;
      else
        enable_settle_clock = cycle + ENABLE_LATENCY;
    end
    shadow_enable = value;
    return changed;
  endfunction

  function automatic void register_reset();
    if (enable_pending) begin
      enable_pending = 0;
      enable_settle_clock = cycle + ENABLE_LATENCY;
    end
    void'(set_enable(0, 0));
    shadow_codebook = 0;
    shadow_words = MAX_WORDS;
    shadow_parity = {8{PARITY_RESET}};
    shadow_mask = 3'b111;
    write_resp_expected.delete();
    write_enable_change.delete();
    read_resp_expected.delete();
    read_data_expected.delete();
    read_data_mask.delete();
    clear_status_model(WRITE_ALARM_LATENCY);
  endfunction

  function automatic void register_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    logic [11:0] word_address;
    bit enable_changed;
    word_address = {address[11:2], 2'b00};
    resp = RESP_OKAY;
    enable_changed = 0;
    if (word_address >= REG_PARITY && word_address < REG_PARITY + 12'h020) begin
      if (shadow_enable)
        resp = RESP_SLVERR;
      else
        shadow_parity[32 * int'((word_address - REG_PARITY) >> 2) +: 32] = data;
    end else begin
      case (word_address)
        REG_ID: resp = RESP_SLVERR;
        REG_CTRL: enable_changed = set_enable(data[0], 1);
        REG_CODEBOOK: begin
          if (shadow_enable)
            resp = RESP_SLVERR;
          else
            shadow_codebook = int'(data[1:0]);
        end
        REG_WORDS: begin
          if (shadow_enable || data > MAX_WORDS)
            resp = RESP_SLVERR;
          else
            shadow_words = int'(data);
        end
        REG_RESTART: sb.restart_written(data[7:0], current, cycle);
        REG_STATUS: begin
          for (int i = STATUS_LOF; i <= STATUS_SHORT; i++)
            if (data[i])
              set_sticky(i, 0, WRITE_ALARM_LATENCY);
          if (data[STATUS_SHORT])
            sb.short_status_cleared();
        end
        REG_ALARM_MASK: begin
          shadow_mask = data[2:0];
          update_alarms(WRITE_ALARM_LATENCY);
        end
        REG_PARSE_ERRORS: sb.parse_errors = 0;
        REG_LOST_WORDS: ;
        REG_SHORT_FRAMES: sb.clear_short_frames();
        REG_SUPERFRAMES: begin
          superframe_count = 0;
          superframe_unsure = 0;
        end
        default: resp = RESP_SLVERR;
      endcase
    end
    write_resp_expected.push_back(resp);
    write_enable_change.push_back(enable_changed);
  endfunction

  function automatic void register_read(logic [11:0] address);
    logic [11:0] word_address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0] resp;
    word_address = {address[11:2], 2'b00};
    data = '0;
    mask = '1;
    resp = RESP_OKAY;
    if (word_address >= REG_PARITY && word_address < REG_PARITY + 12'h020) begin
      data = shadow_parity[32 * int'((word_address - REG_PARITY) >> 2) +: 32];
    end else begin
      case (word_address)
        REG_ID: data = ID_VALUE;
        REG_CTRL: data = {31'd0, shadow_enable};
        REG_CODEBOOK: data = 32'(shadow_codebook);
        REG_WORDS: data = 32'(shadow_words);
        REG_RESTART: data = '0;
        REG_STATUS: mask = 32'hFFFF_FFE0;
        REG_ALARM_MASK: data = {29'd0, shadow_mask};
        REG_PARSE_ERRORS, REG_LOST_WORDS, REG_SHORT_FRAMES, REG_SUPERFRAMES: mask = 32'hFFFF_0000;
        default: resp = RESP_SLVERR;
      endcase
    end
    read_resp_expected.push_back(resp);
    read_data_expected.push_back(data);
    read_data_mask.push_back(mask);
  endfunction

  initial begin
    forever begin
      @(posedge axi_aclk);
      if (axi_aresetn !== 1'b1) begin
        axi_reset_clock = cycle;
        axi_reset_edges++;
        register_reset();
        continue;
      end
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        write_taken_clock = cycle;
        register_write(s_axi_awaddr, s_axi_wdata);
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        if (write_resp_expected.size() == 0)
          fail("write response without a write");
        else begin
          logic [1:0] wanted;
          wanted = write_resp_expected.pop_front();
          if (s_axi_bresp !== wanted)
            fail($sformatf("write response %b, expected %b", s_axi_bresp, wanted));
          if (write_enable_change.pop_front()) begin
            enable_pending = 0;
            enable_settle_clock = cycle + ENABLE_LATENCY;
          end
        end
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
        register_read(s_axi_araddr);
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        if (read_resp_expected.size() == 0)
          fail("read data without a read");
        else begin
          logic [1:0] resp;
          logic [31:0] data;
          logic [31:0] mask;
          resp = read_resp_expected.pop_front();
          data = read_data_expected.pop_front();
          mask = read_data_mask.pop_front();
          if (s_axi_rresp !== resp)
            fail($sformatf("read response %b, expected %b", s_axi_rresp, resp));
          if ((s_axi_rdata & mask) !== (data & mask))
            fail($sformatf("read data %h, expected %h under mask %h", s_axi_rdata, data, mask));
        end
      end
    end
  end

  // Clock work: check the outputs of the last edge, then drive the next one

  function automatic int activity_at(int clock);
    int enable;
    if (!core_reset_level || aligner.state != LOCK)
      return 0;
    enable = enable_activity(clock);
    return enable;
  endfunction

  function automatic void start_frame();
    frame_plan plan;
    current = new(frame_count);
    frame_count++;
    if (plans.exists(current.index))
      plan = plans[current.index];
    else
      plan = new(default_mode, default_permille);
    current.codebook = shadow_codebook;
    current.words = shadow_words;
    current.parity = shadow_parity;
    sb.encoder.generate_symbols(current, plan, shadow_codebook);
    position = 0;
  endfunction

  function automatic void drive_inputs();
    int clock;
    bit valid;
    bit new_frame;
    int position_now;
    int event_code;
    int activity;
    bit settled;
    logic [1023:0] amp;
    logic [511:0] sign;
    clock = cycle + 1;
    valid = 0;
    new_frame = 0;
    position_now = -1;
    amp = '0;
    sign = '0;
    rst_n = core_reset_level;
    reset_timeline[clock] = core_reset_level;

    if (replay_active) begin
      if (replay_line < replay_lines) begin
        logic [1539:0] line;
        line = replay_symbols[replay_line];
        valid = line[1536];
        sign = line[1535:1024];
        amp = line[1023:0];
        replay_line++;
      end else
        replay_active = 0;
    end else if (traffic) begin
      if (restart_stream) begin
        restart_stream = 0;
        position = SF_CYCLES;
        gap_left = 0;
        valid = 1;
      end else if (gap_left > 0)
        gap_left--;
      else if (gap_permille > 0 && $urandom_range(0, 999) < gap_permille)
        gap_left = $urandom_range(0, 3);
      else
        valid = 1;
      if (valid) begin
        if (current == null)
          position = SF_CYCLES;
        if (position >= SF_CYCLES) begin
          start_frame();
          new_frame = 1;
        end
        amp = current.amp[position];
        sign = current.sign[position];
        current.entry[position] = clock;
        current.sent_cycles = position + 1;
        position_now = position;
        position++;
        if (position == LAST_CYCLE)
          gap_left = current.gap_before_last;
        if (position == SF_CYCLES)
          gap_left = current.gap_after_last;
        driven_index = current.index;
        driven_position = position_now;
      end
    end

    // reference aligner
    event_code = EVENT_NONE;
    if (!core_reset_level) begin
      aligner.clear();
      sb.core_reset();
      if (sticky[STATUS_LOF] || sticky[STATUS_PARSE] || sticky[STATUS_LOST] || sticky[STATUS_SHORT]
          || superframe_count != 0)
        clear_status_model(EVENT_ALARM_LATENCY);
    end else begin
      int bit_errors;
      bit_errors = valid ? $countones({sign[63:0], amp[127:0]} ^ {ALIGN_SIGN, ALIGN_AMP}) : 0;
      event_code = aligner.step(valid, bit_errors);
    end
    if (event_code != EVENT_NONE && event_code != EVENT_LOST_CARRIER && !replay_active
        && position_now != 0)
      fail($sformatf("bench aligner model saw a superframe boundary at cycle %0d of the stimulus", position_now));
    case (event_code)
      EVENT_LOCK: begin
        superframe_unsure++;
        lock_changed = clock;
      end
      EVENT_START: superframe_count++;
      EVENT_LOST_FRAME, EVENT_LOST_CARRIER: begin
        if (event_code == EVENT_LOST_FRAME)
          superframe_unsure++;
        lock_changed = clock;
        lof_clock = clock;
        set_sticky(STATUS_LOF, 1, EVENT_ALARM_LATENCY);
      end
      default: ;
    endcase

    // Words may still leave for LOCK_LOSS_LATENCY clocks after lock is lost.
    activity = activity_at(clock);
    settled = (activity == 0)
              && !(core_reset_level && enable_activity(clock) != 0
                   && lof_clock >= 0 && clock - lof_clock <= LOCK_LOSS_LATENCY);
    sb.record_activity(clock, activity, settled);
    if (activity == 0)
      sb.resync();
    if (new_frame)
      sb.frame_started(current, clock, activity != 0);
    else if (valid && position_now > 0 && !replay_active) begin
      if (sb.payload_cycle(current, position_now, clock, sb.activity[current.start_clock] != 0 && activity != 0))
        set_sticky(STATUS_PARSE, 1, EVENT_ALARM_LATENCY);
    end

    sym_valid = valid;
    if (valid) begin
      sym_amp = amp;
      sym_sign = sign;
    end else begin
      for (int i = 0; i < 32; i++)
        sym_amp[32*i +: 32] = $urandom;
      for (int i = 0; i < 16; i++)
        sym_sign[32*i +: 32] = $urandom;
    end
  endfunction

  function automatic void replay_observe();
    int lanes;
    lanes = (col_valid === 3'b111) ? 3 : (col_valid === 3'b011) ? 2 : (col_valid === 3'b001) ? 1 : 0;
    if (col_valid !== 3'b000 && lanes == 0)
      fail($sformatf("col_valid %b is not a lane prefix", col_valid));
    for (int i = 0; i < LANES; i++)
      if (i >= lanes && col_data[256*i +: 256] !== '0)
        fail($sformatf("lane %0d without col_valid is not low", i));
    if (col_sf_start === 1'b1) begin
      if (lanes == 0)
        fail("col_sf_start without a word in lane 0");
      if (replay_frame_left != 0)
        fail($sformatf("col_sf_start with %0d words of the last superframe missing", replay_frame_left));
      replay_frame_left = replay_frame_words;
    end
    if (lanes > 0 && replay_frame_left < lanes)
      fail("words leave outside a superframe");
    if (replay_frame_left > 0 && lanes < (replay_frame_left < LANES ? replay_frame_left : LANES))
      fail("superframe output is not in consecutive full clocks");
    replay_frame_left -= (lanes < replay_frame_left) ? lanes : replay_frame_left;
    for (int i = 0; i < lanes; i++) begin
      if (replay_seen >= replay_words)
        fail($sformatf("word %0d leaves, but the case expects only %0d", replay_seen, replay_words));
      else if (col_data[256*i +: 256] !== replay_expected[replay_seen])
        fail($sformatf("word %0d: got %h, expected %h", replay_seen, col_data[256*i +: 256],
                       replay_expected[replay_seen]));
      replay_seen++;
    end
  endfunction

  function automatic void observe();
    if (!checks_armed)
      return;
    if (reset_timeline[cycle] == 1'b0 && (col_valid !== 3'b000 || col_sf_start !== 1'b0))
      fail("col_valid or col_sf_start high during core reset");
    if (replay_checking)
      replay_observe();
    else begin
      sb.check_clock(cycle, col_valid, col_data, col_sf_start);
      sb.check_deadlines(cycle);
    end
    words_out += (col_valid === 3'b111) ? 3 : (col_valid === 3'b011) ? 2 : (col_valid === 3'b001) ? 1 : 0;
    starts_out += (col_sf_start === 1'b1);
    check_alarms();
    if (alarm_lof === 1'b1 && last_alarm_lof !== 1'b1)
      alarm_lof_rise = cycle;
    last_alarm_lof = alarm_lof;
    if (sb.short_sticky_events > short_level)
      set_sticky(STATUS_SHORT, 1, EVENT_ALARM_LATENCY);
    short_level = sb.short_sticky_events;
    if (cycle > watchdog_clocks) begin
      fail($sformatf("watchdog: run %s still going after %0d clocks", test_name, watchdog_clocks));
      finish_run();
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      observe();
      drive_inputs();
    end
  end

  // Test helpers

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frame(int index, int cycle_in_frame);
    while (driven_index < index || (driven_index == index && driven_position < cycle_in_frame))
      @(posedge clk);
  endtask

  task automatic wait_resolved(int index);
    superframe frame;
    forever begin
      frame = sb.find(index);
      if (frame != null)
        if (frame.out_state >= OUT_DONE)
          break;
      @(posedge clk);
    end
  endtask

  // Waits for the first superframe from 'index' on that leaves whole.
  task automatic wait_sent(int index, output int sent);
    sent = -1;
    while (sent < 0) begin
      foreach (sb.frames[i])
        if (sent < 0 && sb.frames[i].index >= index && sb.frames[i].out_state == OUT_DONE)
          sent = sb.frames[i].index;
      if (sent < 0)
        @(posedge clk);
    end
  endtask

  task automatic expect_done(int index);
    superframe frame;
    frame = sb.find(index);
    if (frame == null)
      fail($sformatf("superframe %0d was never received", index));
    else if (frame.out_state != OUT_DONE)
      fail($sformatf("superframe %0d was not delivered whole", index));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    u_axi.write(address, data, resp);
  endtask

  task automatic reg_write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] wanted);
    logic [1:0] resp;
    u_axi.write(address, data, resp);
    if (resp !== wanted)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, resp, wanted));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    u_axi.read(address, data, resp);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] wanted);
    logic [31:0] data;
    logic [1:0] resp;
    u_axi.read(address, data, resp);
    if (data !== wanted)
      fail($sformatf("register %h reads %h, expected %h", address, data, wanted));
  endtask

  // STATUS against the model; bits that changed lately are not judged.
  task automatic check_status();
    logic [31:0] data;
    logic [31:0] wanted;
    logic [31:0] judged;
    int asked;
    asked = cycle;
    reg_read(REG_STATUS, data);
    wanted = '0;
    judged = 32'h0000_001F;
    wanted[STATUS_LOCKED] = (aligner.state == LOCK);
    if (asked - lock_changed < EVENT_ALARM_LATENCY)
      judged[STATUS_LOCKED] = 0;
    for (int i = STATUS_LOF; i <= STATUS_SHORT; i++) begin
      wanted[i] = sticky[i];
      if (asked - sticky_changed[i] < sticky_latency[i])
        judged[i] = 0;
    end
    if (!lost_known)
      judged[STATUS_LOST] = 0;
    if (!sticky[STATUS_SHORT] && (sb.short_status_unknown || !sb.short_exact()))
      judged[STATUS_SHORT] = 0;
    if ((data & judged) !== (wanted & judged))
      fail($sformatf("STATUS reads %h, expected %h on bits %h", data, wanted, judged));
  endtask

  task automatic check_counters(bit lost_zero);
    logic [31:0] data;
    reg_read(REG_PARSE_ERRORS, data);
    if (data != 32'(sb.parse_errors))
      fail($sformatf("PARSE_ERRORS reads %0d, expected %0d", data, sb.parse_errors));
    reg_read(REG_SHORT_FRAMES, data);
    if (int'(data) < sb.short_min || int'(data) > sb.short_max + sb.pending_shorts())
      fail($sformatf("SHORT_FRAMES reads %0d, expected %0d to %0d", data, sb.short_min,
                     sb.short_max + sb.pending_shorts()));
    reg_read(REG_SUPERFRAMES, data);
    if (int'(data) < superframe_count || int'(data) > superframe_count + superframe_unsure)
      fail($sformatf("SUPERFRAMES reads %0d, expected %0d to %0d", data, superframe_count,
                     superframe_count + superframe_unsure));
    if (lost_zero) begin
      reg_read(REG_LOST_WORDS, data);
      if (data != 0)
        fail($sformatf("LOST_WORDS reads %0d", data));
    end
  endtask

  task automatic enable(bit value);
    reg_write_expect(REG_CTRL, {31'd0, value}, RESP_OKAY);
    if (verbose)
      note($sformatf("ENABLE %0d taken at clock %0d, settles by clock %0d", value, enable_change_clock,
                     enable_settle_clock));
  endtask

  task automatic configure(int codebook, int words, logic [255:0] parity);
    reg_write_expect(REG_CODEBOOK, 32'(codebook), RESP_OKAY);
    reg_write_expect(REG_WORDS, 32'(words), RESP_OKAY);
    for (int k = 0; k < 8; k++)
      reg_write_expect(REG_PARITY + 12'(4 * k), parity[32*k +: 32], RESP_OKAY);
  endtask

  // PARITY with the given number of ones in each quarter
  function automatic logic [255:0] parity_pattern(int q0, int q1, int q2, int q3);
    logic [255:0] pattern;
    int counts [4];
    counts = '{q0, q1, q2, q3};
    pattern = '0;
    for (int q = 0; q < 4; q++) begin
      int placed;
      placed = 0;
      while (placed < counts[q]) begin
        int d;
        d = $urandom_range(0, DIMS - 1);
        if (!pattern[64*q + d]) begin
          pattern[64*q + d] = 1'b1;
          placed++;
        end
      end
    end
    return pattern;
  endfunction

  function automatic frame_plan plan_for(int index);
    if (!plans.exists(index))
      plans[index] = new(default_mode, default_permille);
    return plans[index];
  endfunction

  task automatic reset_all();
    core_reset_level = 1'b0;
    u_axi.set_reset(1'b0);
    wait_clocks(8);
    checks_armed = 1;
    u_axi.set_reset(1'b1);
    core_reset_level = 1'b1;
    wait_clocks(4);
  endtask

  task automatic start_traffic();
    @(posedge clk);
    traffic = 1;
  endtask

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE run %s: %0d clocks, %0d words checked at the output, %0d register transfers",
             test_name, cycle, words_out, u_axi.transfers);
    // A failed run ends with $fatal so that the simulator's exit status, and
    // with it make sim and sim-all, report it too.
    if (error_count != 0)
      $fatal(1, "BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $display("BENCH PASS");
    $finish;
  endfunction

  // Runs

  task automatic run_workload();
    int first;
    int last;
    longint symbols;
    longint clocks;
    int lost;
    logic [31:0] lost_register;
    watchdog_clocks = 6000;
    default_permille = 600;
    reg_write_expect(REG_CODEBOOK, 3, RESP_OKAY);
    enable(1);
    start_traffic();
    first = 2;
    last = 4;
    wait_resolved(last);

    symbols = 0;
    clocks = 0;
    lost = 0;
    for (int n = first; n <= last; n++) begin
      superframe frame;
      frame = sb.find(n);
      clocks += frame.next_start - frame.start_clock;
      if (frame.out_state == OUT_DONE && frame.wrong_words == 0)
        symbols += SF_CYCLES * 128;
      lost += frame.total_words() - (frame.words_seen - frame.wrong_words);
      if (n > first && frame.first_clock != sb.find(n - 1).last_clock + 1)
        fail($sformatf("output gap between superframes %0d and %0d", n - 1, n));
      expect_done(n);
      note($sformatf("superframe %0d: first word %0d clocks after the next alignment cycle entered",
                     n, frame.first_clock - frame.next_start));
    end
    reg_read(REG_LOST_WORDS, lost_register);
    lost += int'(lost_register);
    check_status();
    check_counters(1);
    $display("FIGURE symbols_per_cycle %0d", clocks > 0 ? symbols / clocks : 0);
    $display("FIGURE lost_words %0d", lost);
    $display("FIGURE workload_from_ns %0.3f", clock_time_ns(sb.find(first).first_clock));
    $display("FIGURE workload_to_ns %0.3f", clock_time_ns(sb.find(last).last_clock));
  endtask

  task automatic run_idle();
    int loss_index;
    int quiet_from;
    int words_before;
    watchdog_clocks = 6000;
    wait_clocks(128);
    words_before = words_out;
    $display("FIGURE idle_from_ns %0.3f", clock_time_ns(cycle));
    wait_clocks(512);
    $display("FIGURE idle_to_ns %0.3f", clock_time_ns(cycle));
    if (words_out != words_before)
      fail("words left while the carrier was down");
    check_status();

    reg_write_expect(REG_CODEBOOK, 3, RESP_OKAY);
    enable(1);
    start_traffic();
    loss_index = 4;
    wait_frame(loss_index, 100);
    traffic = 0;
    wait_resolved(loss_index - 1);
    expect_done(2);
    expect_done(3);
    wait_clocks(200);
    check_status();
    if (lof_clock >= 0)
      fail("bench model lost lock too early");
    while (lof_clock < 0)
      @(posedge clk);
    wait_clocks(64);
    check_status();
    if (alarm_lof !== 1'b1)
      fail("alarm_lof low after loss of carrier");
    words_before = words_out;
    quiet_from = cycle;
    $display("FIGURE idle_after_loss_from_ns %0.3f", clock_time_ns(cycle));
    wait_clocks(512);
    $display("FIGURE idle_after_loss_to_ns %0.3f", clock_time_ns(cycle));
    if (words_out != words_before)
      fail("words left after loss of carrier");
    note($sformatf("carrier stopped after superframe %0d cycle 100; 512th clock without valid %0d, alarm_lof rose at %0d",
                   loss_index, lof_clock, alarm_lof_rise));
    check_counters(1);
  endtask

  task automatic run_core_reset();
    logic [255:0] parity;
    logic [31:0] data;
    int base;
    watchdog_clocks = 6000;
    default_permille = 500;
    parity = parity_pattern(40, 40, 40, 40);
    configure(2, 90, parity);
    reg_write_expect(REG_ALARM_MASK, 3, RESP_OKAY);
    plan_for(2).set_error(5, ERROR_NO_MATCH, 80, 10);
    enable(1);
    start_traffic();
    wait_resolved(2);
    wait_frame(4, 100);
    check_status();
    if (!sticky[STATUS_PARSE] || !sticky[STATUS_SHORT])
      fail("bench: PARSE and SHORT should be set before the core reset");

    // core reset while superframe 3 leaves
    core_reset_level = 1'b0;
    wait_clocks(16);
    do
      @(posedge clk);
    while (axi_aclk !== 1'b0);
    core_reset_level = 1'b1;
    restart_stream = 1;
    base = frame_count;
    reg_expect(REG_STATUS, 32'd0);

    reg_expect(REG_CTRL, 32'd1);
    reg_expect(REG_CODEBOOK, 32'd2);
    reg_expect(REG_WORDS, 32'd90);
    for (int k = 0; k < 8; k++)
      reg_expect(REG_PARITY + 12'(4 * k), parity[32*k +: 32]);
    reg_expect(REG_ALARM_MASK, 32'd3);
    reg_expect(REG_PARSE_ERRORS, 32'd0);
    reg_expect(REG_LOST_WORDS, 32'd0);
    reg_expect(REG_SHORT_FRAMES, 32'd0);
    reg_expect(REG_SUPERFRAMES, 32'd0);
    reg_expect(REG_STATUS, 32'd0);
    if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0 || alarm_lost_word !== 1'b0)
      fail("an alarm is high after the core reset");

    // lock on the alignment cycle taken right after the reset, two more, then out
    wait_resolved(base + 2);
    expect_done(base + 2);
    if (sb.find(base + 2).first_clock - sb.find(base).start_clock > 3 * SF_CYCLES + FIRST_WORD_WINDOW)
      fail("first superframe after the core reset left late");
    check_status();
    check_counters(1);
  endtask

  task automatic run_axi_reset();
    logic [255:0] parity;
    logic [1:0] resp;
    int index;
    int sent;
    watchdog_clocks = 6000;
    default_permille = 500;
    parity = parity_pattern(40, 40, 40, 40);
    configure(2, 90, parity);
    reg_write_expect(REG_ALARM_MASK, 6, RESP_OKAY);
    plan_for(2).set_error(3, ERROR_NO_MATCH, 60, 20);
    enable(1);
    start_traffic();
    wait_frame(2, 150);
    reg_write_expect(REG_RESTART, 32'h08, RESP_OKAY);
    wait_frame(4, 120);
    check_status();

    // AXI reset while superframe 3 leaves, with a write waiting through it
    u_axi.set_reset(1'b0);
    fork
      begin
        u_axi.wait_edges(2);
        u_axi.write(REG_ALARM_MASK, 32'd5, resp);
      end
      begin
        u_axi.wait_edges(8);
        u_axi.set_reset(1'b1);
      end
    join
    if (resp !== RESP_OKAY)
      fail("write waiting through the AXI reset was not answered OKAY");
    if (u_axi.write_taken_edge - u_axi.reset_release_edge > 1)
      fail($sformatf("write waiting through the AXI reset was taken %0d axi_aclk cycles after the reset ended",
                     u_axi.write_taken_edge - u_axi.reset_release_edge));
    reg_expect(REG_SUPERFRAMES, 32'd0);
    reg_expect(REG_PARSE_ERRORS, 32'd0);
    reg_expect(REG_LOST_WORDS, 32'd0);
    reg_expect(REG_SHORT_FRAMES, 32'd0);
    reg_expect(REG_STATUS, 32'd1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_CODEBOOK, 32'd0);
    reg_expect(REG_WORDS, 32'd96);
    reg_expect(REG_RESTART, 32'd0);
    reg_expect(REG_ALARM_MASK, 32'd5);
    for (int k = 0; k < 8; k++)
      reg_expect(REG_PARITY + 12'(4 * k), PARITY_RESET);
    if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0 || alarm_lost_word !== 1'b0)
      fail("an alarm is high after the AXI reset");

    // traffic again with the reset configuration and codebook 3
    reg_write_expect(REG_CODEBOOK, 3, RESP_OKAY);
    enable(1);
    index = driven_index + 1;
    wait_sent(index, sent);
    if (sent != index)
      fail($sformatf("first superframe after re-enable is %0d, expected %0d", sent, index));
    check_status();
    check_counters(1);
  endtask

  task automatic run_gaps();
    int lengths [6];
    watchdog_clocks = 6000;
    default_permille = 600;
    gap_permille = 30;
    lengths = '{1, 2, 9, 1, 17, 3};
    for (int n = 0; n < 6; n++) begin
      plan_for(n).set_gaps(lengths[n], lengths[5 - n]);
    end
    reg_write_expect(REG_CODEBOOK, 3, RESP_OKAY);
    enable(1);
    start_traffic();
    wait_resolved(5);
    for (int n = 2; n <= 5; n++) begin
      superframe frame;
      frame = sb.find(n);
      expect_done(n);
      note($sformatf("superframe %0d took %0d clocks at the input, gaps %0d and %0d around cycle 255",
                     n, frame.next_start - frame.start_clock,
                     frame.entry[LAST_CYCLE] - frame.entry[LAST_CYCLE - 1] - 1,
                     frame.next_start - frame.entry[LAST_CYCLE] - 1));
    end
    check_status();
    check_counters(1);
  endtask

  // Codebook 3 with the least legal PARITY, and windows of two payload
  // cycles that carry the most payload, starting in every quarter.
  task automatic run_worst_rate();
    logic [255:0] parity;
    int least;
    int low;
    int peak [4];
    watchdog_clocks = 6000;
    default_mode = MODE_WORST;
    least = least_parity_table[3];
    low = $urandom_range(least / 2 - 2, least / 2 + 2);
    parity = parity_pattern(low, least - low, low, least - low);
    if (least_pair_parity(parity) != least || !parity_legal(3, parity))
      fail($sformatf("bench: PARITY has %0d ones in its sparsest quarter pair, not %0d", least_pair_parity(parity), least));
    configure(3, 96, parity);
    enable(1);
    start_traffic();
    wait_resolved(4);
    for (int q = 0; q < 4; q++)
      peak[q] = 0;
    for (int n = 2; n <= 4; n++) begin
      expect_done(n);
      for (int q = 0; q < 4; q++)
        if (sb.find(n).quarter_pair_bits[q] > peak[q])
          peak[q] = sb.find(n).quarter_pair_bits[q];
    end
    for (int q = 0; q < 4; q++)
      if (peak[q] != WORD_BITS)
        fail($sformatf("bench: worst-case stimulus peaks at %0d stream bits in two cycles from quarter %0d, not %0d",
                       peak[q], q, WORD_BITS));
    $display("NOTE PARITY quarters %0d %0d %0d %0d; most stream bits in two adjacent payload cycles from quarter 0 to 3: %0d %0d %0d %0d",
             low, least - low, low, least - low, peak[0], peak[1], peak[2], peak[3]);
    check_status();
    check_counters(1);
  endtask

  // Many words are lost in superframe 3, so they fall on both phases of
  // axi_aclk; the counter must still see every one of them. The slices start
  // their worst-case payload 3 cycles apart, so they lose different words.
  task automatic run_overflow();
    logic [31:0] lost;
    superframe frame;
    watchdog_clocks = 6000;
    default_mode = MODE_FILL;
    for (int k = 0; k < SLICES; k++) begin
      plan_for(3).set_slice(k, MODE_WORST, 0);
      plan_for(3).set_worst_from(k, 1 + 3 * k);
    end
    sb.count_losses = 1;
    lost_known = 0;
    configure(3, 96, '0);
    enable(1);
    start_traffic();
    wait_resolved(4);
    expect_done(2);
    expect_done(3);
    expect_done(4);
    if (sb.find(2).wrong_words != 0 || sb.find(4).wrong_words != 0)
      fail($sformatf("words wrong outside the overflowing superframe: %0d before, %0d after",
                     sb.find(2).wrong_words, sb.find(4).wrong_words));
    frame = sb.find(3);
    reg_read(REG_LOST_WORDS, lost);
    $display("NOTE superframe 3: %0d words differ from expected, LOST_WORDS reads %0d", frame.wrong_words, lost);
    if (frame.wrong_words == 0)
      fail("the illegal setting lost no word");
    if (int'(lost) != frame.wrong_words)
      fail($sformatf("LOST_WORDS reads %0d, but %0d words of superframe 3 differ", lost, frame.wrong_words));

    // a slice whose last word was lost is short
    begin
      logic [31:0] shorts;
      int last_lost;
      last_lost = 0;
      for (int k = 0; k < SLICES; k++)
        last_lost += frame.last_word_lost[k];
      reg_read(REG_SHORT_FRAMES, shorts);
      note($sformatf("superframe 3: %0d slices lost word %0d, SHORT_FRAMES reads %0d", last_lost,
                     frame.words - 1, shorts));
      if (verbose)
        foreach (frame.lost_positions[i])
          note($sformatf("superframe 3 lost slice %0d word %0d", frame.lost_positions[i] % SLICES,
                         frame.lost_positions[i] / SLICES));
      if (!sb.short_exact())
        fail($sformatf("bench: SHORT_FRAMES not known exactly (%0d to %0d, %0d pending)", sb.short_min,
                       sb.short_max, sb.pending_shorts()));
      if (int'(shorts) != sb.short_min)
        fail($sformatf("SHORT_FRAMES reads %0d, expected %0d", shorts, sb.short_min));
    end

    // sticky LOST and its alarm
    set_sticky(STATUS_LOST, 1, 0);
    lost_known = 1;
    check_status();
    if (alarm_lost_word !== 1'b1)
      fail("alarm_lost_word low after lost words");
    reg_write_expect(REG_ALARM_MASK, 3, RESP_OKAY);
    wait_clocks(WRITE_ALARM_LATENCY + 2);
    if (alarm_lost_word !== 1'b0)
      fail("alarm_lost_word high with its mask bit clear");
    reg_write_expect(REG_ALARM_MASK, 7, RESP_OKAY);
    wait_clocks(WRITE_ALARM_LATENCY + 2);
    if (alarm_lost_word !== 1'b1)
      fail("alarm_lost_word low with its mask bit set");
    reg_write_expect(REG_STATUS, 32'h8, RESP_OKAY);
    wait_clocks(WRITE_ALARM_LATENCY + 2);
    check_status();
    if (alarm_lost_word !== 1'b0)
      fail("alarm_lost_word high after STATUS.LOST was cleared");
    reg_write_expect(REG_LOST_WORDS, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_LOST_WORDS, 32'd0);
    check_counters(0);
  endtask

  // RESTART before and after an error, in its own superframe or a later one,
  // a request that finds no error, and cycle 255 errors that coincide with
  // the next start or come before it. The no-match start of slice 6 runs
  // into cycle 129. Slice 0 then stays in error over two starts, so its
  // superframe 10 uses the half that still holds the words of superframe 8
  // and must read as zeros all the same.
  task automatic run_parse_errors();
    logic [7:0] planned_unparsed [12];
    int sweep_first;
    watchdog_clocks = 52000;
    default_permille = 600;
    plan_for(2).set_error(1, ERROR_NO_MATCH, 1, 0);
    plan_for(3).set_error(4, ERROR_NO_MATCH, 128, $urandom_range(0, DIMS - 1));
    plan_for(4).set_error(3, ERROR_NO_MATCH, 100, $urandom_range(0, DIMS - 1));
    plan_for(4).set_error(6, ERROR_NO_MATCH, 128, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
    plan_for(4).set_error(7, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
    plan_for(4).set_slice(7, MODE_RANDOM, 9);
    plan_for(5).set_error(0, ERROR_NO_MATCH, LAST_CYCLE, $urandom_range(40, DIMS - LONGEST));
    plan_for(5).set_slice(0, MODE_RANDOM, 9);
    plan_for(5).set_gaps(0, $urandom_range(1, 3));
    plan_for(6).set_error(2, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
    plan_for(6).set_gaps(0, $urandom_range(1, 3));
    plan_for(8).set_error(0, ERROR_NO_MATCH, 200, $urandom_range(0, DIMS - 1));
    planned_unparsed = '{8'h00, 8'h00, 8'h00, 8'h02, 8'h00, 8'hC0, 8'h80, 8'h04, 8'h00, 8'h01, 8'h01, 8'h00};
    sweep_first = 13;
    plan_sweep(sweep_first);
    reg_write_expect(REG_CODEBOOK, 3, RESP_OKAY);
    enable(1);
    start_traffic();

    // error in cycle 1 of superframe 2, then STATUS.PARSE cleared and set again
    wait_frame(3, 40);
    check_status();
    if (alarm_parse !== 1'b1)
      fail("alarm_parse low after a parse error");
    reg_write_expect(REG_STATUS, 32'h4, RESP_OKAY);
    wait_clocks(WRITE_ALARM_LATENCY + 2);
    check_status();
    if (alarm_parse !== 1'b0)
      fail("alarm_parse high after STATUS.PARSE was cleared");

    // slice 1 after its error, slice 4 before its error in cycle 128, and
    // slice 6 with no error, whose request the next start drops
    wait_frame(3, 60);
    reg_write_expect(REG_RESTART, 32'h52, RESP_OKAY);
    if (driven_index != 3 || driven_position >= 128)
      fail("bench test construction: RESTART of slice 4 not before its error");

    // slice 3 after its error in this superframe, slice 7 before its cycle
    // 255 error, which coincides with the next start and wins
    wait_frame(4, 200);
    reg_write_expect(REG_RESTART, 32'h88, RESP_OKAY);

    // slice 6 a superframe after its error, slice 0 before its cycle 255
    // error, which comes before the next start
    wait_frame(5, 100);
    reg_write_expect(REG_RESTART, 32'h41, RESP_OKAY);
    wait_frame(6, 100);
    reg_write_expect(REG_RESTART, 32'h80, RESP_OKAY);
    wait_frame(7, 100);
    reg_write_expect(REG_RESTART, 32'h04, RESP_OKAY);

    // slice 0 two superframes after its error
    wait_frame(10, 100);
    reg_write_expect(REG_RESTART, 32'h01, RESP_OKAY);
    wait_resolved(10);

    for (int n = 2; n <= 11; n++) begin
      logic [7:0] unparsed;
      superframe frame;
      frame = sb.find(n);
      if (n <= 10)
        expect_done(n);
      for (int k = 0; k < SLICES; k++)
        unparsed[k] = frame.unparsed[k];
      if (unparsed != planned_unparsed[n])
        fail($sformatf("bench: superframe %0d starts with slices %b in error, planned %b", n, unparsed,
                       planned_unparsed[n]));
    end
    if (sb.find(8).stream_bits[0] < 64 * WORD_BITS)
      fail($sformatf("bench: slice 0 stored only %0d words of superframe 8 before its error",
                     sb.find(8).stream_bits[0] / WORD_BITS));
    begin
      superframe frame;
      frame = sb.find(4);
      note($sformatf("superframe 4 slice 7 kept %0d of %0d words before its cycle 255 error",
                     frame.stream_bits[7] / WORD_BITS, frame.words));
      if (!frame.short_slice[7])
        fail("bench: the cycle 255 error of superframe 4 does not cost a word");
      if (sb.find(5).start_clock != frame.entry[LAST_CYCLE] + 1)
        fail("bench: the cycle 255 error of superframe 4 does not coincide with the next start");
      frame = sb.find(5);
      if (!frame.short_slice[0])
        fail("bench: the cycle 255 error of superframe 5 does not cost a word");
      note($sformatf("superframes 5 and 6 end with %0d and %0d clocks without sym_valid",
                     sb.find(6).start_clock - frame.entry[LAST_CYCLE] - 1,
                     sb.find(7).start_clock - sb.find(6).entry[LAST_CYCLE] - 1));
      if (sb.find(6).start_clock - frame.entry[LAST_CYCLE] < 2)
        fail("bench: the cycle 255 error of superframe 5 does not come before the next start");
      frame = sb.find(6);
      if (frame.short_slice[2] || frame.error_cycle[2] != LAST_CYCLE)
        fail("bench: slice 2 of superframe 6 should fill its words before its cycle 255 error");
    end
    if (sb.parse_errors != 8)
      fail($sformatf("bench: %0d parse errors planned to count, not 8", sb.parse_errors));
    check_status();
    check_counters(1);
    if (driven_index >= sweep_first)
      fail("bench test construction: the sweep started before the first checks ended");

    run_sweep(sweep_first);
    if (sb.parse_errors != 8 + SWEEP_FRAMES * SLICES)
      fail($sformatf("bench: %0d parse errors counted, planned %0d", sb.parse_errors, 8 + SWEEP_FRAMES * SLICES));
    check_status();
    check_counters(1);
  endtask

  // No-match starts in every slice of every superframe of the sweep. A case
  // is a group of four dimensions, the offset at which the parse enters it
  // and the offset of the no-match start, which comes after fills from the
  // entry. There are 160 cases, those of group 15 running into the next
  // payload cycle. The sweep has one superframe per case and every slice
  // takes every case, 20 cases apart from its neighbour, since each slice
  // decodes its group with its own copy of the logic. Cycles start at 2 so
  // an entry can come from a head of the cycle before, and stay early enough
  // that the lost words show.
  function automatic int sweep_case(int step, int slice);
    return (step + 20 * slice) % SWEEP_CASES;
  endfunction

  function automatic int sweep_cycle(int step, int slice);
    return 2 + (37 * step + 29 * slice) % SWEEP_CYCLES;
  endfunction

  // case number to group, entry and start offset
  function automatic void sweep_place(int number, output int dim, output int offset);
    int group;
    int index;
    group = number / 10;
    index = number % 10;
    for (int start = 0; start < 4; start++)
      for (int enter = 0; enter <= start; enter++) begin
        if (index == 0) begin
          dim = 4 * group + start;
          offset = enter;
        end
        index--;
      end
  endfunction

  function automatic int sweep_dim(int step, int slice);
    int dim;
    int offset;
    sweep_place(sweep_case(step, slice), dim, offset);
    return dim;
  endfunction

  function automatic int sweep_entry(int step, int slice);
    int dim;
    int offset;
    sweep_place(sweep_case(step, slice), dim, offset);
    return offset;
  endfunction

  function automatic void plan_sweep(int first);
    for (int step = 0; step < SWEEP_FRAMES; step++)
      for (int k = 0; k < SLICES; k++) begin
        plan_for(first + step).set_error(k, ERROR_NO_MATCH, sweep_cycle(step, k), sweep_dim(step, k));
        plan_for(first + step).set_error_entry(k, sweep_entry(step, k));
      end
  endfunction

  // RESTART of all slices in mid-superframe, before or after their errors,
  // so each superframe of the sweep is parsed from its start.
  task automatic run_sweep(int first);
    int checked;
    int straddling;
    bit taken [SLICES][SWEEP_CASES];
    checked = 0;
    straddling = 0;
    for (int k = 0; k < SLICES; k++)
      for (int number = 0; number < SWEEP_CASES; number++)
        taken[k][number] = 0;
    for (int step = 0; step < SWEEP_FRAMES + 2; step++) begin
      superframe frame;
      wait_frame(first + step, SF_CYCLES / 2);
      if (step < SWEEP_FRAMES) begin
        reg_write_expect(REG_RESTART, 32'hFF, RESP_OKAY);
        frame = sb.find(first + step);
        for (int k = 0; k < SLICES; k++) begin
          if (frame.unparsed[k])
            fail($sformatf("bench: sweep superframe %0d starts with slice %0d in error", frame.index, k));
          else if (frame.error_cycle[k] != sweep_cycle(step, k) || frame.error_dim[k] != sweep_dim(step, k)
                   || frame.error_entry[k] != sweep_entry(step, k))
            fail($sformatf("bench: sweep superframe %0d slice %0d no-match at cycle %0d dimension %0d entered at %0d, planned %0d, %0d and %0d",
                           frame.index, k, frame.error_cycle[k], frame.error_dim[k], frame.error_entry[k],
                           sweep_cycle(step, k), sweep_dim(step, k), sweep_entry(step, k)));
          else
            taken[k][sweep_case(step, k)] = 1;
          if (frame.error_dim[k] > DIMS - LONGEST)
            straddling++;
        end
      end
      if (step >= 2) begin
        frame = sb.find(first + step - 2);
        if (frame == null)
          fail($sformatf("sweep superframe %0d was never received", first + step - 2));
        else if (frame.out_state != OUT_DONE)
          fail($sformatf("sweep superframe %0d was not delivered whole by cycle %0d of superframe %0d",
                         frame.index, SF_CYCLES / 2, first + step));
        else
          checked++;
      end
    end
    for (int k = 0; k < SLICES; k++)
      for (int number = 0; number < SWEEP_CASES; number++)
        if (!taken[k][number])
          fail($sformatf("bench: sweep case %0d never reached slice %0d as planned", number, k));
    note($sformatf("sweep: superframes %0d to %0d, %0d delivered and compared, %0d no-match starts, %0d of them running into the next cycle",
                   first, first + SWEEP_FRAMES - 1, checked, SWEEP_FRAMES * SLICES, straddling));
  endtask

  // Slices whose stream has ended in a partial word after payload cycle 'cycle'
  function automatic int partial_slices(superframe frame, int cycle);
    int count;
    count = 0;
    for (int k = 0; k < SLICES; k++)
      if (frame.stream_to[k][cycle] % WORD_BITS != 0 && frame.stream_to[k][cycle] < WORD_BITS * frame.words)
        count++;
    return count;
  endfunction

  task automatic disable_at(string where, int index, int cycle_in_frame);
    wait_frame(index, cycle_in_frame);
    note($sformatf("%s: ENABLE cleared from cycle %0d of superframe %0d on, %0d slices hold a partial word then",
                   where, driven_position, driven_index, partial_slices(sb.find(driven_index), driven_position)));
    enable(0);
  endtask

  // Re-enables at several points; each time the first superframe out must be
  // whole and exact, and nothing stale may leave.
  task automatic reenable_at(string where, int index, int cycle_in_frame);
    int sent;
    superframe frame;
    wait_frame(index, cycle_in_frame);
    enable(1);
    wait_sent(index, sent);
    frame = sb.find(sent);
    note($sformatf("%s: enable taken at clock %0d, superframe %0d (alignment at clock %0d) is the first out",
                   where, enable_change_clock, sent, frame.start_clock));
    for (int n = index; n < sent; n++) begin
      frame = sb.find(n);
      if (frame != null)
        if (frame.send == SEND_MUST)
          fail($sformatf("%s: superframe %0d was skipped", where, n));
    end
  endtask

  task automatic run_relock();
    logic [255:0] parity;
    int index;
    int sent;
    int false_start;
    int words_before;
    int starts_before;
    watchdog_clocks = 15000;
    default_permille = 200;
    wait_clocks(300);
    parity = parity_pattern(16, 16, 16, 16);
    configure(1, 96, parity);
    plan_for(3).set_error(2, ERROR_NO_MATCH, 30, $urandom_range(0, DIMS - 1));
    plan_for(3).set_error(5, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
    enable(1);
    start_traffic();
    wait_resolved(2);
    expect_done(2);

    // middle: disable while superframe 3 leaves, enable at cycle 128 of 4;
    // the resync ends the error state of slices 2 and 5
    disable_at("middle", 4, 60);
    reenable_at("middle", 4, 128);
    if (!sb.find(4).unparsed[2] || !sb.find(4).unparsed[5])
      fail("bench: slices 2 and 5 should be in error at the start of superframe 4");
    if (sb.find(5).unparsed[2] || sb.find(5).unparsed[5])
      fail("bench: the resync should end the error state of slices 2 and 5");
    expect_done(5);

    // just before an alignment cycle
    index = driven_index;
    disable_at("just before alignment", index, 60);
    reenable_at("just before alignment", index, SF_CYCLES - 12);

    // just after an alignment cycle
    index = driven_index;
    disable_at("just after alignment", index, 60);
    reenable_at("just after alignment", index + 1, 1);

    // early in a superframe
    index = driven_index;
    disable_at("early", index, 60);
    reenable_at("early", index + 1, 16);

    // loss of frame: four corrupted alignment words while a superframe leaves
    index = driven_index + 2;
    for (int n = index; n < index + LOCK_MISSES; n++)
      plan_for(n).set_align_errors($urandom_range(ALIGN_ERRORS + 1, 20));

    // The hunt then matches twice, but the third alignment word is corrupt.
    // Nothing of the superframe that would have begun there may show, not
    // even the no-match starts of slices 0 to 3 in its first payload cycles,
    // and lock comes three superframes later.
    false_start = index + LOCK_MISSES + 2;
    plan_for(false_start).set_align_errors($urandom_range(ALIGN_ERRORS + 1, 20));
    plan_for(false_start).set_error(0, ERROR_NO_MATCH, 1, 0);
    plan_for(false_start).set_error(1, ERROR_NO_MATCH, 1, 30);
    plan_for(false_start).set_error(2, ERROR_NO_MATCH, 2, 0);
    plan_for(false_start).set_error(3, ERROR_NO_MATCH, 3, 10);
    for (int k = 4; k < SLICES; k++)
      plan_for(false_start).set_slice(k, MODE_RANDOM, 900);

    wait_frame(index + LOCK_MISSES, 100);
    if (lof_clock < 0)
      fail("bench model did not lose the frame");
    check_status();
    reg_write_expect(REG_STATUS, 32'h1E, RESP_OKAY);
    reg_write_expect(REG_PARSE_ERRORS, 32'h0, RESP_OKAY);
    reg_write_expect(REG_SUPERFRAMES, 32'h0, RESP_OKAY);
    check_status();

    // failed confirmation
    wait_frame(false_start, 0);
    words_before = words_out;
    starts_before = starts_out;
    wait_frame(false_start + 1, 100);
    if (aligner.state != CONFIRM || aligner.match_count != 1)
      fail("bench test construction: the hunt did not restart after the failed confirmation");
    check_status();
    check_counters(1);
    if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0)
      fail("an alarm rose after the failed confirmation");
    wait_frame(false_start + 4, 0);
    if (words_out != words_before || starts_out != starts_before)
      fail($sformatf("%0d words and %0d col_sf_start left between the failed confirmation and the end of the first superframe in lock",
                     words_out - words_before, starts_out - starts_before));
    note($sformatf("third alignment word of the hunt corrupt at clock %0d; lock gained at clock %0d",
                   sb.find(false_start).start_clock, sb.find(false_start + 3).start_clock));
    wait_sent(index + LOCK_MISSES, sent);
    if (sent != false_start + 3)
      fail($sformatf("first superframe after relock is %0d, expected %0d", sent, false_start + 3));
    check_status();
    check_counters(1);

    // Loss of carrier in mid-superframe. The carrier stops after a payload
    // cycle where every slice holds a partial word, and the lock gained
    // after it must start from clean words.
    begin
      superframe frame;
      int stop;
      int lost_before;
      index = driven_index + 1;
      wait_frame(index, 1);
      frame = sb.find(index);
      stop = -1;
      for (int c = 100; c < 200 && stop < 0; c++)
        if (partial_slices(frame, c) == SLICES)
          stop = c;
      if (stop < 0)
        fail($sformatf("bench test construction: no payload cycle of superframe %0d ends with a partial word in every slice",
                       index));
      else begin
        wait_frame(index, stop);
        traffic = 0;
        lost_before = lof_clock;
        while (lof_clock == lost_before)
          @(posedge clk);
        wait_clocks(EVENT_ALARM_LATENCY);
        check_status();
        note($sformatf("carrier stopped after cycle %0d of superframe %0d with %0d to %0d bits in the slices' partial words, lock lost at clock %0d",
                       stop, index, min_partial(frame, stop), max_partial(frame, stop), lof_clock));
        traffic = 1;
        wait_sent(index + 1, sent);
        if (sent != index + 3)
          fail($sformatf("first superframe after the carrier returned is %0d, expected %0d", sent, index + 3));
      end
    end
    check_status();
    check_counters(1);
  endtask

  function automatic int min_partial(superframe frame, int cycle);
    int least;
    least = WORD_BITS;
    for (int k = 0; k < SLICES; k++)
      if (frame.stream_to[k][cycle] % WORD_BITS < least)
        least = frame.stream_to[k][cycle] % WORD_BITS;
    return least;
  endfunction

  function automatic int max_partial(superframe frame, int cycle);
    int most;
    most = 0;
    for (int k = 0; k < SLICES; k++)
      if (frame.stream_to[k][cycle] % WORD_BITS > most)
        most = frame.stream_to[k][cycle] % WORD_BITS;
    return most;
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [255:0] parity;
    logic [11:0] unmapped [6];
    watchdog_clocks = 8000;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_CODEBOOK, 0);
    reg_expect(REG_WORDS, 96);
    reg_expect(REG_RESTART, 0);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_ALARM_MASK, 7);
    reg_expect(REG_PARSE_ERRORS, 0);
    reg_expect(REG_LOST_WORDS, 0);
    reg_expect(REG_SHORT_FRAMES, 0);
    reg_expect(REG_SUPERFRAMES, 0);
    for (int k = 0; k < 8; k++)
      reg_expect(REG_PARITY + 12'(4 * k), PARITY_RESET);

    // unmapped addresses
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h100, 12'hFFC};
    foreach (unmapped[i]) begin
      logic [1:0] resp;
      u_axi.read(unmapped[i], data, resp);
      if (resp !== RESP_SLVERR || data !== 0)
        fail($sformatf("read of unmapped %h gave %h with %b", unmapped[i], data, resp));
      reg_write_expect(unmapped[i], $urandom, RESP_SLVERR);
    end

    // ID is read only
    reg_write_expect(REG_ID, 32'h0, RESP_SLVERR);
    reg_write_expect(REG_ID, $urandom, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE);

    // every RW register; undefined bits are not stored
    for (int codebook = 0; codebook < 4; codebook++) begin
      reg_write_expect(REG_CODEBOOK, codebook, RESP_OKAY);
      reg_expect(REG_CODEBOOK, codebook);
      reg_write_expect(REG_CODEBOOK, 32'hFFFF_FFFC | codebook, RESP_OKAY);
      reg_expect(REG_CODEBOOK, codebook);
      reg_write_expect(REG_CODEBOOK, ({$urandom} & 32'hFFFF_FFFC) | codebook, RESP_OKAY);
      reg_expect(REG_CODEBOOK, codebook);
    end
    foreach (unmapped[i])
      reg_write_expect(unmapped[i], 0, RESP_SLVERR);
    for (int i = 0; i < 6; i++) begin
      int words;
      words = (i == 0) ? 0 : (i == 1) ? 96 : $urandom_range(1, 95);
      reg_write_expect(REG_WORDS, words, RESP_OKAY);
      reg_expect(REG_WORDS, words);
    end
    reg_write_expect(REG_WORDS, 97, RESP_SLVERR);
    reg_write_expect(REG_WORDS, 127, RESP_SLVERR);
    reg_expect(REG_WORDS, shadow_words);

    // WORDS is checked against 96 as a whole 32-bit value
    reg_write_expect(REG_WORDS, 32'h0000_0080, RESP_SLVERR);
    reg_write_expect(REG_WORDS, 32'h0000_0105, RESP_SLVERR);
    reg_write_expect(REG_WORDS, 32'h8000_0000, RESP_SLVERR);
    reg_write_expect(REG_WORDS, {25'($urandom_range(1, 32'h01FF_FFFF)), 7'($urandom_range(0, 96))}, RESP_SLVERR);
    reg_write_expect(REG_WORDS, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_expect(REG_WORDS, shadow_words);
    for (int k = 0; k < 8; k++) begin
      data = $urandom;
      reg_write_expect(REG_PARITY + 12'(4 * k), data, RESP_OKAY);
      reg_expect(REG_PARITY + 12'(4 * k), data);
    end
    for (int mask = 0; mask < 8; mask++) begin
      reg_write_expect(REG_ALARM_MASK, mask, RESP_OKAY);
      reg_expect(REG_ALARM_MASK, mask);
      reg_write_expect(REG_ALARM_MASK, ({$urandom} & 32'hFFFF_FFF8) | mask, RESP_OKAY);
      reg_expect(REG_ALARM_MASK, mask);
    end
    reg_write_expect(REG_CTRL, 32'hFFFF_FFFE, RESP_OKAY);
    reg_expect(REG_CTRL, 0);
    reg_write_expect(REG_CTRL, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_CTRL, 1);
    reg_write_expect(REG_CTRL, ({$urandom} & 32'hFFFF_FFFE), RESP_OKAY);
    reg_expect(REG_CTRL, 0);
    reg_write_expect(REG_RESTART, 32'hFF, RESP_OKAY);
    reg_expect(REG_RESTART, 0);
    reg_write_expect(REG_RESTART, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_RESTART, 0);

    // wstrb is ignored and address bits 1:0 too
    data = $urandom;
    u_axi.write_strobed(REG_PARITY + 12'h00C, data, 4'b0000, write_resp);
    reg_expect(REG_PARITY + 12'h00C, data);
    data = $urandom;
    u_axi.write_strobed(REG_PARITY + 12'h010, data, 4'b0001, write_resp);
    reg_expect(REG_PARITY + 12'h010, data);
    reg_expect(12'h003, ID_VALUE);
    reg_write_expect(REG_ALARM_MASK + 12'h2, 32'd6, RESP_OKAY);
    reg_expect(REG_ALARM_MASK + 12'h1, 32'd6);

    // write and read offered in the same cycle
    u_axi.write_and_read(REG_ALARM_MASK, 32'd2, REG_ALARM_MASK, write_resp, read_data, read_resp);
    if (read_data !== 32'd2 || write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail($sformatf("write and read in one cycle: read %h, responses %b %b", read_data, write_resp, read_resp));
    data = $urandom;
    u_axi.write_and_read(REG_PARITY + 12'h014, data, REG_PARITY + 12'h014, write_resp, read_data, read_resp);
    if (read_data !== data)
      fail($sformatf("write and read in one cycle: PARITY5 read %h, written %h", read_data, data));
    reg_write_expect(REG_ALARM_MASK, 7, RESP_OKAY);

    // configuration is locked while enabled
    parity = parity_pattern(40, 40, 40, 40);
    configure(2, 96, parity);
    enable(1);
    reg_expect(REG_CTRL, 1);
    reg_write_expect(REG_CODEBOOK, 1, RESP_SLVERR);
    reg_write_expect(REG_WORDS, 50, RESP_SLVERR);
    for (int k = 0; k < 8; k++)
      reg_write_expect(REG_PARITY + 12'(4 * k), ~parity[32*k +: 32], RESP_SLVERR);
    reg_expect(REG_CODEBOOK, 2);
    reg_expect(REG_WORDS, 96);
    for (int k = 0; k < 8; k++)
      reg_expect(REG_PARITY + 12'(4 * k), parity[32*k +: 32]);
    reg_write_expect(REG_ALARM_MASK, 7, RESP_OKAY);

    // traffic: a parse error, short superframes, then loss of carrier
    default_permille = 500;
    plan_for(2).set_error(3, ERROR_NO_MATCH, 50, 0);
    start_traffic();
    wait_frame(3, 60);
    reg_write_expect(REG_SUPERFRAMES, 32'h1234, RESP_OKAY);
    reg_expect(REG_SUPERFRAMES, 0);
    wait_frame(5, 60);
    reg_expect(REG_SUPERFRAMES, 2);
    wait_frame(5, 100);
    traffic = 0;
    wait_resolved(4);
    while (lof_clock < 0)
      @(posedge clk);
    wait_clocks(EVENT_ALARM_LATENCY);
    check_status();
    reg_expect(REG_STATUS, 32'h16);
    check_counters(1);

    // alarm mask, one bit at a time
    for (int mask = 0; mask < 8; mask++) begin
      reg_write_expect(REG_ALARM_MASK, mask, RESP_OKAY);
      wait_clocks(WRITE_ALARM_LATENCY + 2);
      if (alarm_lof !== mask[0] || alarm_parse !== mask[1] || alarm_lost_word !== 1'b0)
        fail($sformatf("alarms %b%b%b with mask %0d", alarm_lost_word, alarm_parse, alarm_lof, mask));
    end

    // W1C of each sticky bit; LOCKED and the undefined bits take no write
    reg_write_expect(REG_STATUS, 32'hFFFF_FFE1, RESP_OKAY);
    reg_expect(REG_STATUS, 32'h16);
    reg_write_expect(REG_STATUS, 32'h0000_0002, RESP_OKAY);
    reg_expect(REG_STATUS, 32'h14);
    reg_write_expect(REG_STATUS, 32'h0000_0004, RESP_OKAY);
    reg_expect(REG_STATUS, 32'h10);
    reg_write_expect(REG_STATUS, 32'h0000_0010, RESP_OKAY);
    reg_expect(REG_STATUS, 32'h00);
    wait_clocks(WRITE_ALARM_LATENCY + 2);
    if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0)
      fail("alarms high after STATUS was cleared");

    // counters cleared by a write
    reg_expect(REG_PARSE_ERRORS, 1);
    reg_write_expect(REG_PARSE_ERRORS, 32'h0, RESP_OKAY);
    reg_expect(REG_PARSE_ERRORS, 0);
    reg_read(REG_SHORT_FRAMES, data);
    if (data == 0)
      fail("SHORT_FRAMES is 0 after short superframes");
    reg_write_expect(REG_SHORT_FRAMES, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_SHORT_FRAMES, 0);
    reg_read(REG_SUPERFRAMES, data);
    if (data == 0)
      fail("SUPERFRAMES is 0 after superframes in lock");
    reg_write_expect(REG_SUPERFRAMES, 32'h1, RESP_OKAY);
    reg_expect(REG_SUPERFRAMES, 0);
    check_counters(1);
  endtask

  // Replays a case written by the reference model.
  task automatic replay_case(string name);
    string base;
    string folder;
    logic [255:0] parity;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/";
    base = {folder, name};
    for (int i = 0; i < CONFIG_LINES; i++)
      replay_config[i] = 32'hDEAD_BEEF;
    $readmemh({base, ".cfg.hex"}, replay_config);
    if (replay_config[CONFIG_LINES - 1] === 32'hDEAD_BEEF || replay_config[0] === 32'hDEAD_BEEF) begin
      fail($sformatf("model case %s: %s.cfg.hex missing or short", name, base));
      return;
    end
    replay_lines = int'(replay_config[10]);
    replay_words = int'(replay_config[11]);
    if (replay_lines <= 0 || replay_lines > REPLAY_LINES || replay_words < 0 || replay_words > REPLAY_LINES) begin
      fail($sformatf("model case %s: %0d stimulus lines and %0d words do not fit", name, replay_lines, replay_words));
      return;
    end
    replay_symbols[replay_lines - 1] = '1;
    $readmemh({base, ".sym.hex"}, replay_symbols);
    if (replay_symbols[replay_lines - 1][1539:1537] !== 3'b000) begin
      fail($sformatf("model case %s: %s.sym.hex missing or shorter than %0d lines", name, base, replay_lines));
      return;
    end
    if (replay_words > 0) begin
      replay_expected[replay_words - 1] = {8{32'hDEAD_BEEF}};
      $readmemh({base, ".col.hex"}, replay_expected);
      if (replay_expected[replay_words - 1] === {8{32'hDEAD_BEEF}}) begin
        fail($sformatf("model case %s: %s.col.hex missing or shorter than %0d words", name, base, replay_words));
        return;
      end
    end
    for (int k = 0; k < 8; k++)
      parity[32*k +: 32] = replay_config[2 + k];
    note($sformatf("model case %s: codebook %0d, %0d words, %0d stimulus lines, %0d expected words",
                   name, replay_config[0], replay_config[1], replay_lines, replay_words));

    reset_all();
    configure(int'(replay_config[0]), int'(replay_config[1]), parity);
    enable(1);
    replay_seen = 0;
    replay_frame_left = 0;
    replay_frame_words = SLICES * int'(replay_config[1]);
    replay_checking = 1;
    @(posedge clk);
    replay_line = 0;
    replay_active = 1;
    while (replay_active)
      @(posedge clk);
    wait_clocks(600);
    if (replay_seen != replay_words)
      fail($sformatf("model case %s: %0d words left, expected %0d", name, replay_seen, replay_words));
    note($sformatf("model case %s: %0d words compared", name, replay_seen));
    replay_checking = 0;
  endtask

  task automatic run_model_case();
    watchdog_clocks = 2 * REPLAY_LINES + 8000;
    alarm_checking = 0;
    replay_case("model_cb3");
    replay_case("model_cb1");
  endtask

  // At these head rates and PARITY counts a slice's stream holds about 78,
  // 97, 115 and 119 words in codebooks 0 to 3, so every codebook 0 slice is
  // short of its 95 words and the other steps fill theirs.
  task automatic run_codebooks();
    int codebooks [5];
    int words [5];
    int per_quarter [5];
    int permille [5];
    int planned_shorts [5];
    int sent;
    watchdog_clocks = 9000;
    codebooks = '{3, 0, 1, 2, 3};
    words = '{0, 95, 40, 1, 96};
    per_quarter = '{40, 32, 20, 12, 20};
    permille = '{600, 300, 500, 500, 700};
    planned_shorts = '{0, SLICES, 0, 0, 0};

    // WORDS 0 on the superframe where lock is gained
    configure(codebooks[0], words[0], parity_pattern(per_quarter[0], per_quarter[0], per_quarter[0], per_quarter[0]));
    default_permille = permille[0];
    enable(1);
    start_traffic();
    wait_frame(3, 100);

    for (int i = 1; i < 5; i++) begin
      logic [255:0] parity;
      int first;
      parity = parity_pattern(per_quarter[i], $urandom_range(per_quarter[i] - 2, per_quarter[i] + 2),
                              per_quarter[i], $urandom_range(per_quarter[i] - 2, per_quarter[i] + 2));
      enable(0);
      configure(codebooks[i], words[i], parity);
      default_permille = permille[i];
      enable(1);
      first = driven_index + 1;
      wait_sent(first, sent);
      if (sent != first)
        fail($sformatf("codebook %0d: superframe %0d left first, expected %0d", codebooks[i], sent, first));
      begin
        int shorts;
        int longest_stream;
        shorts = 0;
        longest_stream = 0;
        for (int k = 0; k < SLICES; k++) begin
          shorts += sb.find(sent).short_slice[k];
          if (sb.find(sent).stream_bits[k] > longest_stream)
            longest_stream = sb.find(sent).stream_bits[k];
        end
        note($sformatf("codebook %0d, WORDS %0d: superframe %0d out, %0d short slices, longest stream %0d words",
                       codebooks[i], words[i], sent, shorts, longest_stream / WORD_BITS));
        if (shorts != planned_shorts[i])
          fail($sformatf("bench: codebook %0d step has %0d short slices, planned %0d", codebooks[i], shorts,
                         planned_shorts[i]));
      end
    end
    check_status();
    check_counters(1);
  endtask

  // Loss of frame with parse errors in the last 16 payload cycles of the
  // superframe that ends where lock drops, as the last part of the relock
  // run. Each of them counts, but one in payload cycle 255 is
  // found in the clock of the loss and may or may not count. None may count
  // twice. Every slice takes every payload cycle from 240 to 255 over the 16
  // losses, two apart from its neighbour. The errors of the first superframe
  // after the last relock must all count. The slices must be out of their
  // error state from superframe 'first' on.
  task automatic run_loss_errors(int first);
    localparam int LOSSES = 16;
    localparam int LOSS_PERIOD = 7;
    localparam int LAST_CYCLES = 16;
    int open_errors;
    int last;
    logic [31:0] counted;
    watchdog_clocks += 31000;
    open_errors = 0;
    for (int loss = 0; loss < LOSSES; loss++) begin
      int base;
      base = first + LOSS_PERIOD * loss;
      for (int n = base + 1; n <= base + LOCK_MISSES; n++)
        plan_for(n).set_align_errors($urandom_range(ALIGN_ERRORS + 1, 20));
      for (int k = 0; k < SLICES; k++) begin
        int cycle;
        cycle = LAST_CYCLE - (loss + 2 * k) % LAST_CYCLES;
        plan_for(base + LOCK_MISSES - 1).set_error(k, ERROR_NO_MATCH, cycle,
            $urandom_range(0, (cycle == LAST_CYCLE) ? DIMS - LONGEST : DIMS - 1));
        open_errors += (cycle == LAST_CYCLE);
      end
    end
    last = first + LOSS_PERIOD * LOSSES;
    for (int k = 0; k < SLICES; k++)
      plan_for(last).set_error(k, ERROR_NO_MATCH, $urandom_range(1, 200), $urandom_range(0, DIMS - 1));

    for (int loss = 0; loss < LOSSES; loss++) begin
      superframe frame;
      int base;
      base = first + LOSS_PERIOD * loss;
      wait_frame(base + LOCK_MISSES + 1, 0);
      frame = sb.find(base + LOCK_MISSES - 1);
      if (lof_clock != sb.find(base + LOCK_MISSES).start_clock || sb.find(base + 1).out_state != OUT_DONE)
        fail($sformatf("bench: lock should drop where superframe %0d ends, after superframe %0d has left",
                       frame.index, base + 1));
      for (int k = 0; k < SLICES; k++)
        if (frame.unparsed[k] || frame.error_cycle[k] <= LAST_CYCLE - LAST_CYCLES)
          fail($sformatf("bench: superframe %0d slice %0d has no error in its last %0d payload cycles",
                         frame.index, k, LAST_CYCLES));
    end
    wait_resolved(last);
    expect_done(last);

    reg_read(REG_PARSE_ERRORS, counted);
    note($sformatf("PARSE_ERRORS reads %0d: %0d errors in lock, %0d of them in payload cycle 255 before a loss",
                   counted, sb.parse_errors, open_errors));
    if (int'(counted) < sb.parse_errors - open_errors || int'(counted) > sb.parse_errors)
      fail($sformatf("PARSE_ERRORS reads %0d, expected %0d to %0d", counted, sb.parse_errors - open_errors,
                     sb.parse_errors));
    reg_read(REG_LOST_WORDS, counted);
    if (counted != 0)
      fail($sformatf("LOST_WORDS reads %0d", counted));
    check_status();
  endtask

  // Register port actions at planned clocks. axi_aclk rises with clk in the
  // odd clocks.
  function automatic bit axi_edge_at(int clock);
    return clock % 2 == 1;
  endfunction

  // The slave raises s_axi_awready one axi_aclk cycle after it sees the
  // valids, so a write offered at the drive point after clock c-3 is taken
  // at clock c.
  localparam int WRITE_LEAD = 3;

  task automatic write_taken_at(logic [11:0] address, logic [31:0] data, int clock);
    if (!axi_edge_at(clock) || cycle > clock - WRITE_LEAD) begin
      fail($sformatf("bench test construction: a write cannot be taken at clock %0d from clock %0d", clock, cycle));
      return;
    end
    while (cycle < clock - WRITE_LEAD)
      @(posedge clk);
    reg_write_expect(address, data, RESP_OKAY);
    if (write_taken_clock != clock)
      fail($sformatf("bench test construction: write to %h taken at clock %0d, planned at clock %0d", address,
                     write_taken_clock, clock));
  endtask

  // axi_aresetn low at 'edges' axi_aclk edges from clock 'clock' on, and high
  // at the edges before and after them.
  task automatic axi_reset_at(int clock, int edges);
    int seen;
    if (!axi_edge_at(clock) || cycle > clock - 1) begin
      fail($sformatf("bench test construction: an AXI reset cannot start at clock %0d from clock %0d", clock, cycle));
      return;
    end
    while (cycle < clock - 1)
      @(posedge clk);
    seen = axi_reset_edges;
    for (int i = 0; i < edges; i++)
      u_axi.set_reset(1'b0);
    u_axi.set_reset(1'b1);
    if (axi_reset_edges - seen != edges || axi_reset_clock != clock + 2 * (edges - 1))
      fail($sformatf("bench test construction: axi_aresetn low at %0d edges up to clock %0d, planned %0d from clock %0d",
                     axi_reset_edges - seen, axi_reset_clock, edges, clock));
  endtask

  // Clock in which the next alignment cycle enters, with a symbol in every
  // clock until then.
  function automatic int next_alignment();
    if (current == null || gap_left != 0 || gap_permille != 0 || current.gap_after_last != 0
        || (driven_position < LAST_CYCLE && current.gap_before_last != 0))
      fail("bench test construction: the next alignment cycle cannot be foreseen");
    return current.entry[driven_position] + SF_CYCLES - driven_position;
  endfunction

  // One clock without sym_valid now, in mid-superframe, when the alignment
  // cycle at clock 'alignment' should enter on the other phase of axi_aclk.
  task automatic steer_phase(int alignment, bit on_edge);
    if (axi_edge_at(alignment) == on_edge)
      return;
    if (gap_left != 0 || driven_position < 1 || driven_position > LAST_CYCLE - 8)
      fail($sformatf("bench test construction: no clock without sym_valid at cycle %0d of superframe %0d",
                     driven_position, driven_index));
    gap_left = 1;
  endtask

  // RESTART taken around a superframe start, after the parse error run with
  // the stream stopped and set up again. In trial t, slice k = t mod 8 has a
  // no-match start in payload cycle 20 of superframe e = f + 2t, where f is
  // the fifth superframe driven after the trials are planned, and RESTART bit
  // k is taken at the axi_aclk edge A+o, where A is the clock in
  // which the alignment cycle of e+1 enters. From A-16 to A+16 the request
  // may end the error at that start or at the next one, so the slice's words
  // of e+1 may be its payload or zeros (the scoreboard takes word 0 as the
  // answer); further out the model knows the start. Its words of e+2 must be
  // its payload in every case, and every superframe must leave whole. The
  // offsets run from -2 to +4, with -24 and +24 for the two sure cases.
  // Each offset is reachable on one phase of A, and a clock without
  // sym_valid in mid-superframe moves the next A to the phase with more
  // offsets left. CODEBOOK 3, WORDS 50 and the reset PARITY.
  localparam int RESTART_ERROR_CYCLE = 20;
  localparam int RESTART_FAR = 24;
  int restart_first;
  int restart_offset [$];
  int restart_acted [$];

  task automatic check_restart_trial(int trial);
    superframe next;
    superframe after;
    int e;
    int k;
    int offset;
    int acted;
    e = restart_first + 2 * trial;
    k = trial % SLICES;
    offset = restart_offset[trial];
    next = sb.find(e + 1);
    after = sb.find(e + 2);
    if (next == null || after == null) begin
      fail($sformatf("superframes %0d and %0d were not both received", e + 1, e + 2));
      return;
    end
    if (after.out_state != OUT_DONE || after.wrong_words != 0 || after.unparsed[k])
      fail($sformatf("RESTART of slice %0d taken at A%s%0d (clock %0d): superframe %0d, two starts on, has %0d wrong words%s",
                     k, offset < 0 ? "" : "+", offset, next.start_clock + offset, e + 2,
                     after.wrong_words, after.out_state == OUT_DONE ? "" : " and did not leave whole"));
    if (next.out_state != OUT_DONE || next.wrong_words != 0)
      fail($sformatf("RESTART of slice %0d taken at A%s%0d (clock %0d): superframe %0d, the next one, has %0d wrong words%s",
                     k, offset < 0 ? "" : "+", offset, next.start_clock + offset, e + 1, next.wrong_words,
                     next.out_state == OUT_DONE ? "" : " and did not leave whole"));
    acted = next.unparsed[k] ? 2 : 1;
    if ((offset < -RESTART_GUARD && acted != 1) || (offset > RESTART_GUARD && acted != 2))
      fail($sformatf("bench: RESTART at A%s%0d acted at start %0d of 2", offset < 0 ? "" : "+", offset, acted));
    restart_acted.push_back(acted);
  endtask

  task automatic run_restart_edges();
    int on_edge [$];
    int off_edge [$];
    bit phase [$];
    int trials;
    string line [2][2];
    for (int o = -2; o <= 4; o++)
      if (o % 2 == 0)
        on_edge.push_back(o);
      else
        off_edge.push_back(o);
    on_edge.push_front(-RESTART_FAR);
    on_edge.push_back(RESTART_FAR);
    trials = on_edge.size() + off_edge.size();
    watchdog_clocks += (2 * trials + 16) * SF_CYCLES;
    restart_first = driven_index + 5;
    for (int t = 0; t < trials; t++)
      plan_for(restart_first + 2 * t).set_error(t % SLICES, ERROR_NO_MATCH, RESTART_ERROR_CYCLE,
                                               $urandom_range(0, DIMS - LONGEST));
    enable(0);
    reg_write_expect(REG_CODEBOOK, 3, RESP_OKAY);
    reg_write_expect(REG_WORDS, 50, RESP_OKAY);
    enable(1);
    if (driven_index >= restart_first - 2)
      fail("bench test construction: the RESTART trials begin before the aligner can lock");

    for (int t = 0; t < trials; t++) begin
      int e;
      int a;
      int offset;
      e = restart_first + 2 * t;
      wait_frame(e, 200);
      if (sb.find(e).unparsed[t % SLICES] || sb.find(e).error_cycle[t % SLICES] != RESTART_ERROR_CYCLE)
        fail($sformatf("bench test construction: superframe %0d slice %0d has no error in payload cycle %0d",
                       e, t % SLICES, RESTART_ERROR_CYCLE));
      a = next_alignment();
      if ((axi_edge_at(a) ? on_edge.size() : off_edge.size()) == 0) begin
        fail("bench test construction: no offset left for the phase of the alignment cycle");
        break;
      end
      offset = axi_edge_at(a) ? on_edge.pop_front() : off_edge.pop_front();
      restart_offset.push_back(offset);
      phase.push_back(axi_edge_at(a));
      write_taken_at(REG_RESTART, 32'(1) << (t % SLICES), a + offset);
      wait_frame(e + 1, 0);
      if (sb.find(e + 1).start_clock != a)
        fail($sformatf("bench test construction: superframe %0d started at clock %0d, foreseen %0d", e + 1,
                       sb.find(e + 1).start_clock, a));
      wait_resolved(e);
      if (t > 0)
        check_restart_trial(t - 1);
      steer_phase(a + 2 * SF_CYCLES, on_edge.size() >= off_edge.size());
      check_status();
      check_counters(1);
    end
    wait_resolved(restart_first + 2 * trials);
    check_restart_trial(trials - 1);

    foreach (line[p, s])
      line[p][s] = "";
    foreach (restart_acted[t])
      line[phase[t]][restart_acted[t] - 1] = {line[phase[t]][restart_acted[t] - 1],
                                              $sformatf(" A%s%0d", restart_offset[t] < 0 ? "" : "+", restart_offset[t])};
    foreach (line[p, s])
      if (line[p][s] == "")
        line[p][s] = " no offset";
    for (int p = 1; p >= 0; p--)
      note($sformatf("RESTART with A %s axi_aclk edge: acted at the first start when taken at%s, at the second when taken at%s",
                     p ? "an" : "not an", line[p][0], line[p][1]));
    check_status();
    check_counters(1);
  endtask

  // One-cycle AXI resets while a superframe leaves, after the AXI reset run
  // with the stream stopped and set up again. Superframe n, whose next
  // alignment cycle enters at clock A, was received whole in Lock with
  // ENABLE 1, CODEBOOK 0 to 3, WORDS 30 or 40, the reset PARITY, a symbol
  // every clock and no parse error. axi_aresetn is low at exactly one
  // axi_aclk edge from A+29 to A+35, every offset once over the two phases
  // of A, and then for two edges from A+31 and from A+32. The reset stops
  // the datapath as a disable does and clears the counters and sticky bits,
  // so once the words of n would have left SHORT_FRAMES must read 0 and
  // STATUS 0x01 (LOCKED alone), with every alarm low. CODEBOOK and WORDS are
  // then written again and ENABLE set before the next start, whose
  // superframe is the next trial's n. A clock without sym_valid after the
  // reset moves the next A to the phase with more offsets left.
  localparam int RESET_FIRST_OFFSET = 29;
  localparam int RESET_LAST_OFFSET = 35;
  localparam int RESET_READ_AFTER = 185;

  task automatic run_axi_reset_edges();
    int on_edge [$];
    int on_length [$];
    int off_edge [$];
    int off_length [$];
    int trials;
    int n;
    int codebook;
    int words;
    int passed [2];
    int tried [2];
    for (int o = RESET_FIRST_OFFSET; o <= RESET_LAST_OFFSET; o++)
      if (o % 2 == 0) begin
        on_edge.push_back(o);
        on_length.push_back(1);
      end else begin
        off_edge.push_back(o);
        off_length.push_back(1);
      end
    on_edge.push_back(32);
    on_length.push_back(2);
    off_edge.push_back(31);
    off_length.push_back(2);
    trials = on_edge.size() + off_edge.size();
    watchdog_clocks += (2 * trials + 16) * SF_CYCLES;
    passed = '{0, 0};
    tried = '{0, 0};
    codebook = 0;
    words = 30;
    enable(0);
    reg_write_expect(REG_CODEBOOK, codebook, RESP_OKAY);
    reg_write_expect(REG_WORDS, words, RESP_OKAY);
    enable(1);
    n = driven_index + 4;

    for (int t = 0; t < trials; t++) begin
      superframe frame;
      int a;
      int offset;
      int length;
      bit on;
      logic [31:0] shorts;
      logic [31:0] status;
      wait_frame(n, 200);
      frame = sb.find(n);
      if (sb.unsure_between(frame.start_clock, cycle) != 0 || sb.inactive_between(frame.start_clock, cycle) != 0
          || frame.short_count() != 0 || frame.codebook != codebook || frame.words != words)
        fail($sformatf("bench test construction: superframe %0d is not received whole and active with CODEBOOK %0d, WORDS %0d and no short slice",
                       n, codebook, words));
      a = next_alignment();
      on = axi_edge_at(a);
      if ((on ? on_edge.size() : off_edge.size()) == 0) begin
        fail("bench test construction: no offset left for the phase of the alignment cycle");
        break;
      end
      offset = on ? on_edge.pop_front() : off_edge.pop_front();
      length = on ? on_length.pop_front() : off_length.pop_front();
      tried[on]++;
      axi_reset_at(a + offset, length);
      if (sb.find(n + 1) == null || sb.find(n + 1).start_clock != a)
        fail($sformatf("bench test construction: superframe %0d did not start at clock %0d", n + 1, a));
      steer_phase(a + 2 * SF_CYCLES, on_edge.size() >= off_edge.size());

      codebook = (t + 1) % CODEBOOKS;
      words = ((t + 1) / CODEBOOKS % 2 == 0) ? 30 : 40;
      reg_write_expect(REG_ALARM_MASK, 32'h7, RESP_OKAY);
      reg_write_expect(REG_CODEBOOK, codebook, RESP_OKAY);
      reg_write_expect(REG_WORDS, words, RESP_OKAY);
      while (cycle < a + RESET_READ_AFTER)
        @(posedge clk);
      reg_read(REG_SHORT_FRAMES, shorts);
      reg_read(REG_STATUS, status);
      if (shorts !== 32'd0 || status !== 32'h01)
        fail($sformatf("AXI reset low at %0d axi_aclk edge%s from A+%0d (clock %0d): SHORT_FRAMES reads %0d and STATUS %h, expected 0 and 01",
                       length, length > 1 ? "s" : "", offset, a + offset, shorts, status));
      else
        passed[on]++;
      if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0 || alarm_lost_word !== 1'b0)
        fail($sformatf("AXI reset from A+%0d: alarms %b%b%b, expected all low", offset, alarm_lost_word, alarm_parse,
                       alarm_lof));
      enable(1);
      if (enable_settle_clock >= next_alignment())
        fail($sformatf("bench test construction: ENABLE may act until clock %0d, the alignment cycle enters at clock %0d",
                       enable_settle_clock, next_alignment()));
      n += 2;
    end
    wait_resolved(n);
    expect_done(n);
    note($sformatf("AXI resets: %0d of %0d with A an axi_aclk edge and %0d of %0d with A not one left SHORT_FRAMES 0 and STATUS 01",
                   passed[1], tried[1], passed[0], tried[0]));
    check_status();
    check_counters(1);
  endtask

  // Main

  initial begin
    build_codebooks();
    check_codebooks();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    $display("NOTE run %s, clk period %0.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "core_reset": run_core_reset();
      "axi_reset": begin
        run_axi_reset();
        run_axi_reset_edges();
      end
      "gaps": run_gaps();
      "worst_rate": run_worst_rate();
      "overflow": run_overflow();
      "parse_errors": begin
        run_parse_errors();
        run_restart_edges();
      end
      "relock": begin
        run_relock();
        run_loss_errors(driven_index + 2);
      end
      "registers": run_registers();
      "model_case": run_model_case();
      "codebooks": run_codebooks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
