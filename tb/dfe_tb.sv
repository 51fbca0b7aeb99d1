`timescale 1ns / 1ps

module dfe_tb;
  import dfe_model_pkg::*;

  // CLOCKS, RESETS AND PORTS
  real core_period_ns = 0.941;
  real ring_period_ns = 10.0;
  real core_high_ns;
  real core_low_ns;
  real ring_offset_ns;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic eq_valid = 1'b0;
  logic [59:0] eq_sample = '0;
  wire dec_valid;
  wire [11:0] dec_decision;
  wire [59:0] dec_sample;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  dfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .eq_valid      (eq_valid),
    .eq_sample     (eq_sample),
    .dec_valid     (dec_valid),
    .dec_decision  (dec_decision),
    .dec_sample    (dec_sample),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  real rated_period_ns;

  // A new period takes effect at the next edge of core_clk.
  function automatic void set_core_period(real period_ns);
    core_period_ns = period_ns;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    rated_period_ns = core_period_ns;
    set_core_period(core_period_ns);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    int seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    ring_offset_ns = 1.0 + (seed_value * 2.371 - $floor(seed_value * 2.371)) * 8.0;
    #(ring_offset_ns);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ERRORS
  int errors = 0;
  int max_errors = 20;
  bit trace = 0;
  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors == max_errors) $display("BENCH FAIL further errors not shown");
  endfunction

  // WATCHDOG
  real watchdog_ns = 200000.0;
  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns", watchdog_ns);
    $fatal(1, "watchdog");
  end

  // STIMULUS: CHANNEL
  typedef enum int {TRAFFIC_OFF, TRAFFIC_FULL, TRAFFIC_15_17, TRAFFIC_RANDOM_88, TRAFFIC_HALF,
                    TRAFFIC_QUARTER, TRAFFIC_BUBBLE} traffic_t;
  traffic_t traffic = TRAFFIC_OFF;
  bit script[$];
  int phase_17 = 0;
  int bubble_every = 0;  // one bubble in every bubble_every cycles
  int bubble_count = 0;

  localparam int TX_MEMORY = 8192;
  int tx_code[TX_MEMORY];
  int tx_count = 0;
  int echo_delay[$];
  int echo_gain[$];     // in 1/256 of the symbol level
  int noise = 24;
  int drift_period = 0; // groups between echo delay steps, 0 for none
  int drift_count = 0;

  // MODEL AND SCOREBOARD STATE
  dfe_model model;
  int num_regions = 0;
  bit checking_core = 0;   // the first core reset has been released
  bit checking_ring = 0;   // the first ring reset has been released

  logic [59:0] in_samples[$];    // groups taken since the last core reset
  logic [71:0] expected[int];    // by group: decisions and corrected samples
  logic [71:0] observed[int];
  int in_count = 0;
  int out_count = 0;
  int compared = 0;
  int compared_total = 0;
  int groups_total = 0;

  typedef enum int {WRITE_AUTO, WRITE_IDLE, WRITE_FREE, WRITE_FUZZY} write_mode_t;

  typedef struct {
    int id;
    int address;
    int data;
    int lower;
    int group;
    bit resolved;
  } write_entry_t;

  write_entry_t writes[$];
  int write_serial = 0;
  int last_write_id = -1;

  function automatic int find_write(int id);
    foreach (writes[w]) if (writes[w].id == id) return w;
    return -1;
  endfunction

  function automatic void compare_ready();
    logic [71:0] want;
    logic [71:0] seen;
    while (expected.exists(compared) && observed.exists(compared)) begin
      want = expected[compared];
      seen = observed[compared];
      if (seen !== want) begin
        for (int k = 0; k < LANES; k++)
          if (seen[2*k+:2] !== want[2*k+:2] || seen[12+10*k+:10] !== want[12+10*k+:10])
            fail($sformatf("group %0d lane %0d: expected decision %0d sample %0d, seen decision %0d sample %0d",
                           compared, k, want[2*k+:2], $signed(want[12+10*k+:10]),
                           seen[2*k+:2], $signed(seen[12+10*k+:10])));
      end
      expected.delete(compared);
      observed.delete(compared);
      compared++;
      compared_total++;
    end
  endfunction

  function automatic void model_advance();
    logic [11:0] decisions;
    logic [59:0] corrected;
    if (model == null) return;
    forever begin
      while (writes.size() > 0 && writes[0].resolved && writes[0].group <= model.group) begin
        if (writes[0].group < model.group)
          fail($sformatf("write to 0x%02h at group %0d reached the model after group %0d",
                         writes[0].address, writes[0].group, model.group));
        model.write(writes[0].address, writes[0].data);
        void'(writes.pop_front());
      end
      if (model.group >= in_count) break;
      if (writes.size() > 0 && !writes[0].resolved && writes[0].lower <= model.group) break;
      model.run_group(in_samples[model.group], decisions, corrected);
      expected[model.group - 1] = {corrected, decisions};
    end
    compare_ready();
  endfunction

  function automatic bit model_caught_up();
    return model != null && model.group == in_count && writes.size() == 0;
  endfunction

  // CORE SIDE TIMING AND RESET
  int core_edge = 0;
  int core_release_count = 0;
  int last_reset_edge = -1000;
  int last_accept_edge = -1000;
  real last_accept_time_ns = -1000.0;
  bit accepted_at[64];
  bit in_core_reset = 1;
  bit reset_data_window = 0;
  logic [11:0] held_decision = '0;
  logic [59:0] held_sample = '0;
  real core_fall_ns = 0.0;
  real core_rise_ns = -1.0;
  int core_resets = 0;

  // delivery statistics for the workload figure
  int deliveries_at[int];

  function automatic void core_reset_event();
    // groups still in flight are lost; everything delivered is compared first
    model_advance();
    if (expected.size() != 0 && observed.size() != 0) compare_ready();
    if (observed.size() != 0)
      fail($sformatf("core reset: %0d delivered groups could not be modelled", observed.size()));
    foreach (writes[w])
      if (!writes[w].resolved && writes[w].lower < out_count)
        fail($sformatf("core reset with the write to 0x%02h unresolved", writes[w].address));
    writes.delete();
    groups_total += in_count;
    in_samples.delete();
    expected.delete();
    observed.delete();
    in_count = 0;
    out_count = 0;
    compared = 0;
    last_write_id = -1;
    if (model != null) model.reset();
    shadow_reset();
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    core_edge++;
    accepted = 0;
    if (!core_rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        reset_data_window = checking_core;
        core_reset_event();
      end
      core_release_count = 0;
      last_reset_edge = core_edge;
    end else begin
      if (core_release_count >= 2) begin
        accepted = eq_valid;
        if (in_core_reset) begin
          in_core_reset = 0;
          reset_data_window = 0;
        end
      end
      if (core_release_count < 2) core_release_count++;
    end
    accepted_at[core_edge % 64] = accepted;
    if (accepted) begin
      in_samples.push_back(eq_sample);
      in_count++;
      last_accept_edge = core_edge;
      last_accept_time_ns = $realtime;
    end
    model_advance();
  end

  // OUTPUT MONITOR
  always @(negedge core_clk) begin
    bit want_valid;
    if (!checking_core && !in_core_reset && core_edge > last_reset_edge + 3) begin
      checking_core = 1;
      held_decision = '0;
      held_sample = '0;
    end
    if (checking_core) begin
      want_valid = core_edge > 10 && accepted_at[(core_edge - 10) % 64] &&
                   last_reset_edge < core_edge - 10;
      if (dec_valid !== want_valid)
        fail($sformatf("dec_valid is %b after edge %0d, expected %b (group sampled 10 edges earlier)",
                       dec_valid, core_edge, want_valid));
      if (dec_valid === 1'b1) begin
        observed[out_count] = {dec_sample, dec_decision};
        out_count++;
        deliveries_at[core_edge] = 1;
        held_decision = dec_decision;
        held_sample = dec_sample;
      end else if (reset_data_window || in_core_reset) begin
        if (dec_decision === '0 && dec_sample === '0) begin
          held_decision = '0;
          held_sample = '0;
        end else if (dec_decision !== held_decision || dec_sample !== held_sample)
          fail("dec data changed during a core reset to a value other than zero");
      end else if (dec_decision !== held_decision || dec_sample !== held_sample)
        fail($sformatf("dec data changed while dec_valid was low (decision %h sample %h, held %h %h)",
                       dec_decision, dec_sample, held_decision, held_sample));
      compare_ready();
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_ns = $realtime;
    handshake_cut_by_core_reset();
  end

  always @(posedge core_rst_n) core_rise_ns = $realtime;

  // How the ring side sees the core at this moment.
  typedef enum int {CORE_UP, CORE_DOWN, CORE_UNSURE} core_view_t;

  function automatic core_view_t core_view();
    if (!core_rst_n) return ($realtime - core_fall_ns >= 31.0) ? CORE_DOWN : CORE_UNSURE;
    if (core_rise_ns < 0.0) return CORE_DOWN;
    return ($realtime - core_rise_ns >= 45.0) ? CORE_UP : CORE_UNSURE;
  endfunction

  // REGISTER SHADOWS IN RING ORDER
  int shadow_control;
  int shadow_track_threshold;
  bit shadow_delay_error;

  function automatic void shadow_reset();
    shadow_control = 32'h9;
    shadow_track_threshold = 1024;
    shadow_delay_error = 0;
  endfunction

  // RING NODE EXPECTATIONS
  typedef enum int {FRAME_WRITE, FRAME_READ, FRAME_OTHER} frame_kind_t;
  typedef enum int {READ_PLAIN, READ_EXACT, READ_RESOLVE} read_mode_t;

  typedef struct {
    frame_kind_t kind;
    write_mode_t write_mode;
    read_mode_t read_mode;
    int tag;
    int serial;
    bit busy;  // sent while the handshake of the access before is still open
  } frame_meta_t;

  typedef struct {
    bit status_known;
    bit status;
    int data_mask;
    int data;
    int address;
    read_mode_t mode;
    int tag;
    int serial;
    real end_ns;
    int upper;
  } fetch_t;

  frame_meta_t driven_meta;
  frame_meta_t frame_meta;
  fetch_t last_fetch;
  int read_serial = 0;
  int captured_data[int];
  bit captured_status[int];

  int ring_edge = 0;
  int ring_release_count = 0;
  bit ring_armed = 0;
  bit in_frame = 0;
  int word_index = 0;
  int hop_count = 0;
  bit frame_response = 0;
  bit frame_for_node = 0;
  bit frame_read = 0;
  bit fetch_early = 0;
  int frame_address = 0;
  int frame_data = 0;
  int observed_word[8];
  logic expect_valid = 1'b0;
  logic [7:0] expect_data = '0;
  logic [7:0] expect_mask = '0;
  int word_slot = 0;
  int frames_performed = 0;
  int frames_forwarded = 0;

  // RING_STATUS bits with a flag for each that the bench is sure of
  bit status_dropped;
  bit status_cut;
  bit status_frame_error;
  bit known_dropped;
  bit known_cut;
  real last_core_access_ns = -1000.0;
  bit last_core_access_read = 0;
  int unsure_accesses = 0;

  function automatic void ring_state_reset();
    ring_armed = 0;
    in_frame = 0;
    word_index = 0;
    status_dropped = 0;
    status_cut = 0;
    status_frame_error = 0;
    known_dropped = 1;
    known_cut = 1;
    last_fetch = '{status_known: 1, status: 0, data_mask: 16'hFFFF, data: 0, address: 0,
                   mode: READ_PLAIN, tag: -1, serial: -1, end_ns: -1000.0, upper: 0};
    last_core_access_ns = -1000.0;
  endfunction

  function automatic void handshake_cut_by_core_reset();
    if ($realtime - last_core_access_ns < 60.0) begin
      known_dropped = 0;
      known_cut = 0;
      unsure_accesses++;
      if (last_core_access_read && last_fetch.end_ns == last_core_access_ns) begin
        last_fetch.status_known = 0;
        last_fetch.data_mask = 0;
      end
    end
  endfunction

  function automatic int ring_status_value(output int mask);
    core_view_t view = core_view();
    mask = 16'hFFFF;
    if (!known_dropped) mask[0] = 0;
    if (!known_cut) mask[1] = 0;
    if (view == CORE_UNSURE) mask[3] = 0;
    return (int'(view == CORE_UP) << 3) | (int'(status_frame_error) << 2) |
           (int'(status_cut) << 1) | int'(status_dropped);
  endfunction

  // Expected value of a read of the core at this moment, with the bits that are known.
  function automatic int core_read_value(int address, read_mode_t mode, output int mask);
    int region;
    int offset;
    mask = 16'hFFFF;
    case (address)
      ADDR_ID: begin
        if (num_regions == 0) mask = 16'hFFF0;
        return 16'hDF00 + num_regions;
      end
      ADDR_CORE_STATUS: return int'(shadow_delay_error);
      ADDR_CONTROL: return shadow_control;
      ADDR_TRACK_THRESHOLD: return shadow_track_threshold;
      default: ;
    endcase
    // the high half is known to be zero until the group count nears 65,536
    if (address == ADDR_WRITE_GROUP_HIGH && in_count < 65000) return 0;
    if (address == ADDR_WRITE_GROUP_LOW || address == ADDR_WRITE_GROUP_HIGH || address >= ADDR_REGION) begin
      region = (address - ADDR_REGION) / 16;
      offset = (address - ADDR_REGION) % 16;
      if (address >= ADDR_REGION && (region >= num_regions || offset > 10)) return 0;
      if (mode != READ_EXACT) begin
        mask = 0;
        return 0;
      end
      model_advance();
      if (!model_caught_up() || $realtime - last_accept_ns() < 25.0) begin
        fail($sformatf("bench: exact read of 0x%02h while groups are in flight (model at %0d of %0d, %0d writes open)",
                       address, model.group, in_count, writes.size()));
        mask = 0;
        return 0;
      end
      return model.read(address);
    end
    return 0;
  endfunction

  function automatic real last_accept_ns();
    return last_accept_time_ns;
  endfunction

  function automatic bit core_quiet();
    return traffic == TRAFFIC_OFF && core_edge - last_accept_edge >= 24 && script.size() == 0;
  endfunction

  // A five-word frame for this node has ended: perform the access.
  function automatic void perform_access();
    core_view_t view;
    write_entry_t entry;
    fetch_t fetch;
    int returned;
    int mask;
    frames_performed++;
    if (trace)
      $display("%0.3f ns: %s 0x%02h data %04h, view %0d, groups %0d, response %02h %02h %02h",
               $realtime, frame_read ? "read" : "write", frame_address, frame_data, core_view(), in_count,
               observed_word[1], observed_word[3], observed_word[4]);

    if (frame_read) begin
      // the response just sent returned the previous fetch
      returned = (observed_word[3] << 8) | observed_word[4];
      captured_status[last_fetch.serial] = observed_word[1][5];
      captured_data[last_fetch.serial] = returned;
      if (last_fetch.mode == READ_RESOLVE && observed_word[1][5])
        resolve_write(last_fetch.tag, returned, last_fetch.upper);
    end

    if (frame_address == ADDR_RING_STATUS) begin
      if (!frame_read) begin
        if (frame_data[0]) begin status_dropped = 0; known_dropped = 1; end
        if (frame_data[1]) begin status_cut = 0; known_cut = 1; end
        if (frame_data[2]) status_frame_error = 0;
      end else begin
        fetch.data = ring_status_value(mask);
        fetch.data_mask = mask;
        fetch.status_known = 1;
        fetch.status = 1;
      end
    end else begin
      view = core_view();
      last_core_access_ns = $realtime;
      last_core_access_read = frame_read;
      if (view == CORE_DOWN || frame_meta.busy) begin
        status_dropped = 1;
        fetch.status_known = 1;
        fetch.status = 0;
        fetch.data_mask = 0;
        if (!frame_read) last_write_id = -1;
      end else if (view == CORE_UNSURE) begin
        known_dropped = 0;
        known_cut = 0;
        unsure_accesses++;
        fetch.status_known = 0;
        fetch.data_mask = 0;
        if (!frame_read) last_write_id = -1;
      end else if (frame_read) begin
        fetch.status_known = 1;
        fetch.status = 1;
        fetch.data = core_read_value(frame_address, frame_meta.read_mode, mask);
        fetch.data_mask = mask;
      end else begin
        shadow_write(frame_address, frame_data);
        if (frame_meta.write_mode == WRITE_FUZZY) begin
          last_write_id = -1;
        end else begin
          entry.id = write_serial++;
          entry.address = frame_address;
          entry.data = frame_data;
          entry.lower = in_count;
          entry.group = -1;
          entry.resolved = 0;
          if (frame_meta.write_mode == WRITE_IDLE) begin
            if (!core_quiet()) fail($sformatf("bench: idle write to 0x%02h while traffic runs", frame_address));
            entry.group = in_count;
            entry.resolved = 1;
          end else if (frame_meta.write_mode == WRITE_FREE) begin
            entry.group = in_count;
            entry.resolved = 1;
          end
          writes.push_back(entry);
          last_write_id = entry.id;
          model_advance();
        end
      end
    end

    if (frame_read) begin
      fetch.address = frame_address;
      fetch.mode = frame_meta.read_mode;
      fetch.tag = frame_meta.tag;
      fetch.serial = frame_meta.serial;
      fetch.end_ns = $realtime;
      fetch.upper = in_count;
      if (fetch.mode == READ_RESOLVE) fetch.data_mask = 0;
      last_fetch = fetch;
    end
  endfunction

  function automatic void shadow_write(int address, int data);
    int offset;
    case (address)
      ADDR_CORE_STATUS: if (data[0]) shadow_delay_error = 0;
      ADDR_CONTROL: shadow_control = data & 16'h1F;
      ADDR_TRACK_THRESHOLD: shadow_track_threshold = data & 16'hFFFF;
      default: begin
        offset = (address - ADDR_REGION) % 16;
        if (address >= ADDR_REGION && (address - ADDR_REGION) / 16 < num_regions && offset == 0 &&
            (data < DELAY_MIN || data > DELAY_MAX))
          shadow_delay_error = 1;
      end
    endcase
  endfunction

  function automatic void resolve_write(int id, int group_low, int upper);
    int w = find_write(id);
    int group;
    if (w < 0) return;
    // the first group at or after the lower bound with these low 16 bits
    group = writes[w].lower + ((group_low - writes[w].lower) & 16'hFFFF);
    if (group > upper)
      fail($sformatf("WRITE_GROUP_LOW %0d for the write to 0x%02h outside groups %0d to %0d",
                     group_low, writes[w].address, writes[w].lower, upper));
    if (w > 0 && writes[w - 1].resolved && writes[w - 1].group > group)
      fail($sformatf("WRITE_GROUP %0d below the earlier write's %0d", group, writes[w - 1].group));
    if (w + 1 < writes.size() && writes[w + 1].resolved && writes[w + 1].group < group)
      fail($sformatf("WRITE_GROUP %0d above the later write's %0d", group, writes[w + 1].group));
    writes[w].group = group;
    writes[w].resolved = 1;
    model_advance();
  endfunction

  // Response word for word 3 or 4 of a read for this node.
  function automatic void fetch_byte(int shift, output logic [7:0] value, output logic [7:0] mask);
    value = 8'((last_fetch.data >> shift) & 8'hFF);
    mask = 8'((last_fetch.data_mask >> shift) & 8'hFF);
    // a failed or unfinished fetch returns zero
    if (!observed_word[1][5]) begin
      value = 8'h00;
      mask = 8'hFF;
    end
  endfunction

  always @(posedge ring_clk) begin
    bit in_reset;
    logic [7:0] word;
    ring_edge++;
    in_reset = !ring_rst_n || ring_release_count < 2;
    if (!ring_rst_n) ring_release_count = 0;
    else if (ring_release_count < 2) ring_release_count++;
    expect_valid = 1'b0;
    expect_data = '0;
    expect_mask = 8'hFF;
    word_slot = -1;
    word = ring_in_data;
    if (in_reset) begin
      if (last_fetch.mode == READ_RESOLVE && find_write(last_fetch.tag) >= 0)
        fail("bench: ring reset before the WRITE_GROUP of a write came back");
      ring_state_reset();
    end else if (!ring_armed) begin
      if (!ring_in_valid) ring_armed = 1;
    end else if (ring_in_valid) begin
      word_index = in_frame ? word_index + 1 : 0;
      in_frame = 1;
      expect_valid = 1'b1;
      expect_data = word;
      word_slot = word_index;
      case (word_index)
        0: begin
          frame_meta = driven_meta;
          hop_count = word;
          // taken as a request until word 1 says otherwise
          frame_for_node = word == 0;
          expect_data = (word > 0) ? word - 8'd1 : 8'd0;
        end
        1: begin
          frame_response = word[6];
          frame_for_node = !word[6] && hop_count == 0;
          frame_read = !word[7];
          fetch_early = 0;
          if (frame_for_node) begin
            expect_data = word | 8'h40;
            if (frame_read) begin
              // A fetch started less than four ring cycles ago may still be open.
              fetch_early = $realtime - last_fetch.end_ns < 4.5 * ring_period_ns;
              expect_data[5] = last_fetch.status;
              if (!last_fetch.status_known || fetch_early) expect_mask[5] = 1'b0;
            end
          end
        end
        2: frame_address = word;
        3: begin
          frame_data = word << 8;
          if (frame_for_node && frame_read) fetch_byte(8, expect_data, expect_mask);
        end
        4: begin
          frame_data = frame_data | word;
          if (frame_for_node && frame_read) fetch_byte(0, expect_data, expect_mask);
        end
        default: ;
      endcase
    end else if (in_frame) begin
      in_frame = 0;
      if (frame_for_node) begin
        if (word_index == 4) perform_access();
        else status_frame_error = 1;
      end else begin
        frames_forwarded++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (!checking_ring && ring_rst_n && ring_release_count >= 2) checking_ring = 1;
    if (checking_ring) begin
      if (ring_out_valid !== expect_valid ||
          ((ring_out_data ^ expect_data) & expect_mask) !== 8'h00 ||
          (!expect_valid && ring_out_data !== 8'h00))
        fail($sformatf("ring_out valid %b data %02h, expected valid %b data %02h (mask %02h, word %0d)",
                       ring_out_valid, ring_out_data, expect_valid, expect_data, expect_mask, word_slot));
      if (word_slot >= 0 && word_slot < 8) observed_word[word_slot] = ring_out_data;
    end
  end

  function automatic logic [59:0] channel_group();
    logic [59:0] samples;
    int x;
    int code;
    int d;
    if (drift_period > 0) begin
      drift_count++;
      if (drift_count >= drift_period) begin
        drift_count = 0;
        foreach (echo_delay[e]) if (echo_delay[e] < 1500) echo_delay[e]++;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      code = $urandom_range(3);
      tx_code[tx_count % TX_MEMORY] = code;
      x = level_of(code);
      foreach (echo_delay[e]) begin
        d = echo_delay[e];
        if (tx_count >= d) x += (level_of(tx_code[(tx_count - d) % TX_MEMORY]) * echo_gain[e]) >>> 8;
      end
      if (noise > 0) x += int'($urandom_range(2 * noise)) - noise;
      x = saturate(x, 10);
      samples[10*k+:10] = x[9:0];
      tx_count++;
    end
    return samples;
  endfunction

  always @(negedge core_clk) begin
    bit valid;
    case (traffic)
      TRAFFIC_FULL: valid = 1;
      TRAFFIC_15_17: valid = phase_17 < 15;
      TRAFFIC_RANDOM_88: valid = $urandom_range(99) < 88;
      TRAFFIC_HALF: valid = $urandom_range(1) == 1;
      TRAFFIC_QUARTER: valid = $urandom_range(3) == 0;
      TRAFFIC_BUBBLE: valid = bubble_count != bubble_every - 1;
      default: valid = 0;
    endcase
    phase_17 = (phase_17 + 1) % 17;
    if (traffic == TRAFFIC_BUBBLE) bubble_count = (bubble_count + 1) % bubble_every;
    if (script.size() > 0) valid = script.pop_front();
    eq_valid <= valid;
    eq_sample <= valid ? channel_group() : {$urandom, $urandom};
  end

  // RING DRIVER
  int ring_gap = 4;
  real last_frame_end_ns = -1000.0;

  localparam int LATEST_WRITE = -2;

  task automatic send_frame(input int words[$], input frame_meta_t meta, input int gap);
    foreach (words[w]) begin
      @(negedge ring_clk);
      if (w == 0) begin
        // the write before this frame has been taken by now
        if (meta.tag == LATEST_WRITE) meta.tag = last_write_id;
        driven_meta = meta;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= 8'(words[w]);
    end
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
    last_frame_end_ns = $realtime;
  endtask

  function automatic frame_meta_t meta_of(frame_kind_t kind, write_mode_t write_mode,
                                          read_mode_t read_mode, int tag);
    frame_meta_t meta;
    meta.kind = kind;
    meta.write_mode = write_mode;
    meta.read_mode = read_mode;
    meta.tag = tag;
    meta.serial = -1;
    meta.busy = 0;
    if (kind == FRAME_READ) begin
      meta.serial = read_serial;
      read_serial++;
    end
    return meta;
  endfunction

  task automatic ring_write_mode(input int address, input int data, input write_mode_t mode,
                                 input int gap = ring_gap, input int hop = 0);
    send_frame('{hop, 8'h80, address, (data >> 8) & 8'hFF, data & 8'hFF},
               meta_of(FRAME_WRITE, mode, READ_PLAIN, 0), gap);
  endtask

  // Write a core register; in traffic the group is read back from WRITE_GROUP.
  task automatic ring_write(input int address, input int data);
    if (address == ADDR_RING_STATUS) begin
      ring_write_mode(address, data, WRITE_FREE);
    end else if (core_quiet()) begin
      ring_write_mode(address, data, WRITE_IDLE);
    end else if (address == ADDR_CORE_STATUS) begin
      ring_write_mode(address, data, WRITE_FREE);
    end else begin
      ring_write_mode(address, data, WRITE_AUTO);
      send_frame('{0, 8'h00, ADDR_WRITE_GROUP_LOW, 0, 0},
                 meta_of(FRAME_READ, WRITE_AUTO, READ_RESOLVE, LATEST_WRITE), ring_gap);
    end
  endtask

  task automatic ring_read(input int address, input read_mode_t mode = READ_PLAIN,
                           input int gap = ring_gap, output int serial);
    frame_meta_t meta = meta_of(FRAME_READ, WRITE_AUTO, mode, 0);
    serial = meta.serial;
    send_frame('{0, 8'h00, address, 8'($urandom), 8'($urandom)}, meta, gap);
  endtask

  task automatic ring_flush();
    int serial;
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
  endtask

  // Read one register and wait for the value; exact when the core is quiet.
  task automatic read_register(input int address, output int value, output bit status,
                               input bit unchecked = 0);
    int serial;
    int ignore;
    ring_read(address, (core_quiet() && !unchecked) ? READ_EXACT : READ_PLAIN, ring_gap, serial);
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, ignore);
    value = captured_data.exists(serial) ? captured_data[serial] : -1;
    status = captured_status.exists(serial) ? captured_status[serial] : 0;
  endtask

  task automatic expect_register(input int address, input int want, input string what);
    int value;
    bit status;
    read_register(address, value, status);
    if (!status || value != want)
      fail($sformatf("%s: register 0x%02h read %04h (status %b), expected %04h",
                     what, address, value & 16'hFFFF, status, want & 16'hFFFF));
  endtask

  // CORE SIDE TASKS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic set_traffic(input traffic_t mode);
    // a write handshake that ended just before must land while the core is quiet
    if (traffic == TRAFFIC_OFF && mode != TRAFFIC_OFF) begin
      while ($realtime - last_frame_end_ns < 60.0) @(negedge core_clk);
    end
    @(negedge core_clk);
    traffic = mode;
  endtask

  task automatic play(input string pattern);
    @(negedge core_clk);
    foreach (pattern[c]) script.push_back(pattern[c] == "1");
    wait (script.size() == 0);
  endtask

  task automatic wait_groups(input int count);
    int target = in_count + count;
    while (in_count < target) @(negedge core_clk);
  endtask

  task automatic settle();
    set_traffic(TRAFFIC_OFF);
    core_cycles(40);
    if (writes.size() > 0) ring_flush();
  endtask

  function automatic int min_core_reset_cycles();
    int cycles = int'($ceil(40.0 / core_period_ns));
    return (cycles < 16) ? 16 : cycles;
  endfunction

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_view() != CORE_UP || in_core_reset) @(negedge core_clk);
    core_cycles(4);
  endtask

  task automatic identify();
    int value;
    bit status;
    int serial;
    // the first read after a ring reset returns zero with bit 5 clear (checked by the monitor)
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
    value = captured_data[serial - 1];
    status = captured_status[serial - 1];
    if (!status || value < 16'hDF04 || value > 16'hDF08)
      fail($sformatf("ID read %04h (status %b)", value, status));
    num_regions = (status && value >= 16'hDF04 && value <= 16'hDF08) ? value - 16'hDF00 : 6;
    if (model == null) model = new(num_regions);
    model.num_regions = num_regions;
    $display("ID %04h: %0d regions", value, num_regions);
  endtask

  // Placeholder until identify() has run: ID reads accept any region count.
  initial num_regions = 0;

  // MODEL SELF-CHECK
  // Cases worked by hand from the specification.
  task automatic model_self_check();
    dfe_model m = new(6);
    logic [11:0] decisions;
    logic [59:0] corrected;
    logic [59:0] samples;
    int code;
    int reliability;
    int error_sign;
    int want_code[6] = '{2, 2, 1, 0, 3, 3};
    int want_reliability[6] = '{7, 5, 3, 7, 7, 1};
    int want_sign[6] = '{1, -1, -1, -1, 1, -1};
    int inputs[6] = '{64, 40, -100, -200, 511, 136};
    int errors_before = errors;

    foreach (inputs[k]) begin
      slice(inputs[k], code, reliability, error_sign);
      if (code != want_code[k] || reliability != want_reliability[k] || error_sign != want_sign[k])
        fail($sformatf("model self-check: slice(%0d) gave %0d/%0d/%0d", inputs[k], code, reliability,
                       error_sign));
    end
    slice(-128, code, reliability, error_sign);
    if (code != 1 || reliability != 0) fail("model self-check: slice(-128)");
    slice(128, code, reliability, error_sign);
    if (code != 3 || reliability != 0) fail("model self-check: slice(128)");

    if (round_half_even(2, 2) != 0 || round_half_even(6, 2) != 2 || round_half_even(-2, 2) != 0 ||
        round_half_even(-6, 2) != -2 || round_half_even(5, 2) != 1 || round_half_even(-5, 2) != -1 ||
        round_half_even(48, 5) != 2 || round_half_even(16, 5) != 0 || round_half_even(-48, 5) != -2 ||
        round_half_even(4200, 2) != 1050 || round_half_even(4200, 5) != 131)
      fail("model self-check: round half to even");

    // region 0 at delay 72 with c0 = 100: group 12 lane 0 sees symbol 0 (+3)
    m.write(ADDR_CONTROL, 32'h8);  // lms off, threshold 2
    m.write(coef_address(0, 0), 100);
    for (int g = 0; g < 13; g++) begin
      for (int k = 0; k < 6; k++) samples[10*k+:10] = (g == 0) ? 10'd192 : 10'd0;
      m.run_group(samples, decisions, corrected);
    end
    // 0 - (300 >>> 4) = -18
    if ($signed(corrected[9:0]) != -18 || decisions[1:0] != 1)
      fail($sformatf("model self-check: cancellation gave %0d", $signed(corrected[9:0])));
    // lane 1 also sees symbol 0 through tap 1, which is zero
    if ($signed(corrected[19:10]) != -18) fail("model self-check: lane 1");

    // negative sums round towards minus infinity: 0 - (-300 >>> 4) = 19
    m.reset();
    m.write(ADDR_CONTROL, 32'h8);
    m.write(coef_address(0, 0), -100);
    for (int g = 0; g < 13; g++) begin
      for (int k = 0; k < 6; k++) samples[10*k+:10] = (g == 0) ? 10'd192 : 10'd0;
      m.run_group(samples, decisions, corrected);
    end
    if ($signed(corrected[9:0]) != 19) fail("model self-check: arithmetic shift");

    // saturation of y: -512 - (2047 * 3 >>> 4) clamps at -512
    m.reset();
    m.write(ADDR_CONTROL, 32'h8);
    m.write(coef_address(0, 0), 2047);
    for (int g = 0; g < 13; g++) begin
      for (int k = 0; k < 6; k++) samples[10*k+:10] = (g == 0) ? 10'd192 : 10'h200;
      m.run_group(samples, decisions, corrected);
    end
    if ($signed(corrected[9:0]) != -512 || decisions[1:0] != 0) fail("model self-check: saturation");

    // LMS: group 0 all +192, group 12 all 0 with c = 0 gives e = -64 and
    // deltas -6, -5, -4, -3, -2, -1, 0, 0 that land at group 22
    m.reset();
    for (int g = 0; g < 23; g++) begin
      for (int k = 0; k < 6; k++) samples[10*k+:10] = (g == 0) ? 10'd192 : 10'd0;
      m.run_group(samples, decisions, corrected);
    end
    if (m.acc[0][0] != -6 || m.acc[0][1] != -5 || m.acc[0][5] != -1 || m.acc[0][6] != 0 ||
        m.acc[0][7] != 0 || m.read(coef_address(0, 0)) != 16'hFFFF || m.read(coef_address(0, 6)) != 0)
      fail($sformatf("model self-check: LMS gave %0d %0d %0d", m.acc[0][0], m.acc[0][1], m.acc[0][5]));

    // tracker: c7 = 600 gives m = 4200, p' = 1050 > 1024, so a move of +1 at group 16
    m.reset();
    m.write(ADDR_CONTROL, 32'hA);  // lms off, tracking on, threshold 2
    m.write(coef_address(0, 7), 600);
    for (int g = 0; g < 17; g++) begin
      samples = '0;
      m.run_group(samples, decisions, corrected);
    end
    if (m.position[0] != 0 || m.drift[0] != 131 || m.delay[0] != 73 ||
        m.read(coef_address(0, 6)) != 600 || m.read(coef_address(0, 7)) != 0 ||
        m.read(drift_address(0)) != 32)
      fail($sformatf("model self-check: tracker p %0d v %0d D %0d", m.position[0], m.drift[0], m.delay[0]));

    // delay range and blanking
    m.reset();
    m.write(delay_address(1), 71);
    if (!m.delay_error || m.delay[1] != 248) fail("model self-check: delay range");
    m.write(delay_address(1), 1500);
    if (m.delay[1] != 1500 || !m.blanked(1, 0) || !m.blanked(1, 11) || m.blanked(1, 12))
      fail("model self-check: blanking");

    if (errors == errors_before) $display("model self-check passed");
  endtask

  // RUN RESULT
  task automatic finish_run();
    int serial;
    settle();
    ring_flush();
    ring_flush();
    core_cycles(20);
    model_advance();
    if (writes.size() != 0) fail($sformatf("%0d writes never resolved", writes.size()));
    if (observed.size() != 0 || expected.size() != 0 || compared != in_count)
      fail($sformatf("groups taken %0d, delivered %0d, compared %0d", in_count, out_count, compared));
    groups_total += in_count;
    $display("groups %0d compared %0d, ring frames performed %0d forwarded %0d, core resets %0d",
             groups_total, compared_total, frames_performed, frames_forwarded, core_resets);
    if (model != null)
      $display("model: visits %0d, moves %0d applied %0d dropped, LMS saturations %0d, sample saturations %0d, gated symbols %0d",
               model.visits, model.moves_applied, model.moves_dropped, model.lms_saturations,
               model.sample_saturations, model.gated_symbols);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  // TESTS

  // SHARED SET-UP
  task automatic set_echoes(input int delays[$], input int gains[$]);
    echo_delay = delays;
    echo_gain = gains;
  endtask

  function automatic int random_coefficient(int limit);
    return int'($urandom_range(2 * limit)) - limit;
  endfunction

  // A write whose outcome the bench could not know, seen to have landed by a read-back in idle.
  function automatic void enter_idle_write(int address, int data);
    write_entry_t entry;
    entry.id = write_serial++;
    entry.address = address;
    entry.data = data;
    entry.lower = in_count;
    entry.group = in_count;
    entry.resolved = 1;
    writes.push_back(entry);
    shadow_write(address, data);
    model_advance();
  endfunction

  function automatic void queue_pattern(string pattern);
    foreach (pattern[c]) script.push_back(pattern[c] == "1");
  endfunction

  function automatic real ring_phase_ns();
    real since = $realtime - ring_offset_ns - ring_period_ns / 2.0;
    return since - ring_period_ns * $floor(since / ring_period_ns);
  endfunction

  task automatic load_coefficients(input int region, input int values[8]);
    for (int j = 0; j < TAPS; j++) ring_write(coef_address(region, j), values[j]);
  endtask

  task automatic check_model_registers(input string what);
    int value;
    bit status;
    for (int i = 0; i < num_regions; i++) begin
      expect_register(delay_address(i), model.read(delay_address(i)), what);
      expect_register(position_address(i), model.read(position_address(i)), what);
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    int start_edge;
    int end_edge;
    int delivered;
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    real rate;
    int periods = 110;

    set_echoes('{76, 253, 430, 604, 779, 957}, '{40, -30, 24, 20, -16, 12});
    noise = 16;
    ring_write(coef_address(0, 4), 150);
    ring_write(coef_address(1, 5), -110);
    ring_write(coef_address(2, 6), 90);
    ring_write(coef_address(3, 4), 70);

    set_traffic(TRAFFIC_15_17);
    core_cycles(34);
    start_edge = core_edge;
    full_start_ns = $realtime;
    core_cycles(17 * periods);
    end_edge = core_edge;
    full_end_ns = $realtime;
    core_cycles(17 * 4);
    set_traffic(TRAFFIC_OFF);

    delivered = 0;
    for (int e = start_edge + 1; e <= end_edge; e++) if (deliveries_at.exists(e)) delivered++;
    rate = 6.0 * delivered / ((end_edge - start_edge) * core_period_ns / 1000.0);

    core_cycles(60);
    idle_start_ns = $realtime;
    core_cycles(3000);
    idle_end_ns = $realtime;
    set_traffic(TRAFFIC_15_17);
    core_cycles(17 * 30);

    $display("FIGURE decision_rate_mbd %0.1f", rate);
    $display("FIGURE full_start_ns %0.1f", full_start_ns);
    $display("FIGURE full_end_ns %0.1f", full_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    if (delivered != 15 * periods)
      fail($sformatf("%0d groups delivered in %0d cycles of 15-of-17 traffic", delivered, 17 * periods));
  endtask

  // LOOP AND PORT SCHEDULE
  task automatic run_loop();
    string pattern;
    int values[8];
    set_echoes('{73, 75, 78, 80, 83}, '{30, -24, 20, 16, -12});
    noise = 20;
    for (int i = 0; i < num_regions; i++) ring_write(delay_address(i), 72 + (i % 6));
    for (int i = 0; i < num_regions; i++) begin
      for (int j = 0; j < TAPS; j++) values[j] = random_coefficient(160);
      load_coefficients(i, values);
    end
    ring_write(ADDR_CONTROL, 32'h1);  // threshold 0: every symbol is fed back

    set_traffic(TRAFFIC_FULL);
    core_cycles(400);
    ring_write(ADDR_CONTROL, 32'h9);
    core_cycles(200);

    // single bubbles, then paired bubbles
    pattern = "";
    repeat (40) pattern = {pattern, "1111110"};
    repeat (20) pattern = {pattern, "10"};
    repeat (30) pattern = {pattern, "11111100"};
    repeat (20) pattern = {pattern, "1100"};
    repeat (20) pattern = {pattern, "111111111110011"};
    set_traffic(TRAFFIC_OFF);
    play(pattern);

    set_traffic(TRAFFIC_15_17);
    core_cycles(17 * 25);
    ring_write(ADDR_CONTROL, 32'h11);  // threshold 4
    core_cycles(17 * 10);
    set_traffic(TRAFFIC_RANDOM_88);
    core_cycles(500);
    ring_write(ADDR_CONTROL, 32'h5);
    core_cycles(300);

    // delays one symbol apart at the far end of the loop
    settle();
    for (int i = 0; i < num_regions; i++) ring_write(delay_address(i), 77 - (i % 6));
    set_traffic(TRAFFIC_FULL);
    core_cycles(300);
    set_traffic(TRAFFIC_RANDOM_88);
    core_cycles(300);
  endtask

  // HISTORY RULE FROM RESET
  task automatic history_round(input int delays[8], input traffic_t mode, input int cycles);
    int values[8];
    for (int i = 0; i < num_regions; i++) ring_write(delay_address(i), delays[i]);
    for (int i = 0; i < num_regions; i++) begin
      for (int j = 0; j < TAPS; j++) values[j] = ((i + j) % 2 ? -1 : 1) * (120 + 40 * j + 10 * i);
      load_coefficients(i, values);
    end
    ring_write(ADDR_CONTROL, 32'h1);
    set_traffic(mode);
    core_cycles(cycles);
  endtask

  task automatic run_history();
    set_echoes('{72, 500, 1500}, '{30, 30, 30});
    noise = 30;
    set_traffic(TRAFFIC_FULL);
    core_cycles(400);
    settle();
    pulse_core_reset(min_core_reset_cycles());
    wait_core_ready();
    core_resets++;
    history_round('{72, 500, 1500, 73, 1499, 501, 1000, 1200}, TRAFFIC_FULL, 400);

    // reset in mid-traffic, so the memory holds the newest rows
    pulse_core_reset(min_core_reset_cycles());
    core_resets++;
    settle();
    wait_core_ready();
    history_round('{1500, 72, 500, 1498, 74, 502, 90, 1400}, TRAFFIC_15_17, 500);

    settle();
    pulse_core_reset(min_core_reset_cycles() + 7);
    wait_core_ready();
    core_resets++;
    history_round('{500, 1500, 72, 600, 1300, 76, 300, 800}, TRAFFIC_RANDOM_88, 500);

    // past 65,536 groups since the reset, so WRITE_GROUP_HIGH turns to 1
    set_traffic(TRAFFIC_FULL);
    wait_groups(65600 - in_count);
    ring_write(coef_address(0, 0), -150);
    settle();
    expect_register(ADDR_WRITE_GROUP_HIGH, 1, "WRITE_GROUP_HIGH after a write in traffic");
    expect_register(ADDR_WRITE_GROUP_LOW, model.write_group & 16'hFFFF, "WRITE_GROUP_LOW after a write in traffic");
    if (model.write_group < 65600) fail($sformatf("bench: write at group %0d", model.write_group));
    ring_write(coef_address(1, 0), 130);
    expect_register(ADDR_WRITE_GROUP_HIGH, 1, "WRITE_GROUP_HIGH after a write in idle");
    expect_register(ADDR_WRITE_GROUP_LOW, in_count & 16'hFFFF, "WRITE_GROUP_LOW after a write in idle");
    set_traffic(TRAFFIC_15_17);
    core_cycles(300);
  endtask

  // IDLE
  task automatic register_sweep();
    int value;
    bit status;
    int values[8];
    int unused[6] = '{8'h07, 8'h0F, 8'h1B, 8'h1F, 8'h2E, 8'hFF};

    // one register of each class written and read back
    expect_register(ADDR_ID, 16'hDF00 + num_regions, "ID");
    ring_write(ADDR_ID, 16'h1234);
    expect_register(ADDR_ID, 16'hDF00 + num_regions, "ID after a write");
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS");
    expect_register(ADDR_CORE_STATUS, 0, "CORE_STATUS");
    ring_write(ADDR_CONTROL, 32'h15);
    expect_register(ADDR_CONTROL, 16'h15, "CONTROL");
    ring_write(ADDR_CONTROL, 32'hFFE9);
    expect_register(ADDR_CONTROL, 16'h09, "CONTROL unused bits");
    ring_write(ADDR_TRACK_THRESHOLD, 16'hBEEF);
    expect_register(ADDR_TRACK_THRESHOLD, 16'hBEEF, "TRACK_THRESHOLD");
    ring_write(ADDR_TRACK_THRESHOLD, 1024);
    for (int i = 0; i < num_regions; i++) begin
      ring_write(delay_address(i), 100 + 200 * i);
      expect_register(delay_address(i), 100 + 200 * i, "DELAY");
      for (int j = 0; j < TAPS; j++) values[j] = random_coefficient(2048);
      values[i % TAPS] = (i % 2) ? -2048 : 2047;
      load_coefficients(i, values);
      for (int j = 0; j < TAPS; j++) expect_register(coef_address(i, j), values[j] & 16'hFFFF, "COEF");
      expect_register(position_address(i), model.read(position_address(i)), "TRACK_POSITION");
      expect_register(drift_address(i), model.read(drift_address(i)), "TRACK_DRIFT");
      ring_write(position_address(i), 16'h5555);
      expect_register(position_address(i), model.read(position_address(i)), "TRACK_POSITION after a write");
    end
    ring_write(coef_address(0, 1), 16'h0123);
    expect_register(ADDR_WRITE_GROUP_LOW, in_count & 16'hFFFF, "WRITE_GROUP_LOW");
    expect_register(ADDR_WRITE_GROUP_HIGH, 0, "WRITE_GROUP_HIGH");
    foreach (unused[a]) expect_register(unused[a], 0, "unused address");
    if (num_regions < 8) expect_register(delay_address(num_regions), 0, "region beyond NUM_REGIONS");
  endtask

  task automatic run_idle();
    string pattern;
    set_echoes('{76, 255, 431}, '{36, -28, 20});
    noise = 20;
    ring_write(coef_address(0, 4), 140);
    ring_write(coef_address(1, 7), -110);

    pattern = "";
    repeat (3) begin
      pattern = {pattern, "11111111111111111111", "0"};
      pattern = {pattern, "11111111111111111111", "00"};
      pattern = {pattern, "11111111111111111111", "000"};
      pattern = {pattern, "1111111111", "0000"};
      pattern = {pattern, "11111111111111111111"};
      repeat (60) pattern = {pattern, "0"};
      pattern = {pattern, "111111111111111111111111111111"};
      repeat (300) pattern = {pattern, "0"};
      pattern = {pattern, "1", "0000000", "11", "0000000000000000000000", "111"};
      repeat (40) pattern = {pattern, "0"};
    end
    play(pattern);

    // long idle: every register class, then traffic on the new state
    settle();
    core_cycles(200);
    register_sweep();
    ring_write(ADDR_CONTROL, 32'h9);
    set_traffic(TRAFFIC_15_17);
    core_cycles(17 * 30);
    settle();
    core_cycles(500);
    check_model_registers("after traffic");
    set_traffic(TRAFFIC_FULL);
    core_cycles(300);
    settle();
    play({"1", "0", "1", "00", "1", "000", "111111", "0", "1111111111111111111111111"});
  endtask

  // CORE RESET
  // Core reset asserted at offset_ns from the end of an access frame, during idle.
  task automatic access_under_core_reset(input bit read, input real offset_ns);
    int words[$];
    int value;
    bit status;
    int serial;
    int status_serial;
    int cut_value;
    bit cut_status;
    frame_meta_t meta;
    real end_ns;
    int target = coef_address(0, 3);

    ring_write(target, 16'h0123);
    ring_write(ADDR_RING_STATUS, 16'h7);
    meta = read ? meta_of(FRAME_READ, WRITE_AUTO, READ_PLAIN, 0) : meta_of(FRAME_WRITE, WRITE_FUZZY, READ_PLAIN, 0);
    serial = meta.serial;
    words = '{0, read ? 8'h00 : 8'h80, target, 8'h02, 8'h34};
    fork
      send_frame(words, meta, ring_gap);
      begin
        // the last word is sampled one and a half ring cycles before the frame end
        @(negedge ring_clk);
        end_ns = $realtime + 5.0 * ring_period_ns + ring_period_ns / 2.0;
        if (end_ns + offset_ns > $realtime) #(end_ns + offset_ns - $realtime);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (min_core_reset_cycles()) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    core_resets++;
    wait_core_ready();
    ring_cycles(4);
    read_register(ADDR_RING_STATUS, value, status);
    status_serial = serial;
    if (read) begin
      cut_status = captured_status.exists(serial) ? captured_status[serial] : 1'b0;
      cut_value = captured_data.exists(serial) ? captured_data[serial] : -1;
      if (cut_status && cut_value != 16'h0123)
        fail($sformatf("read cut by a core reset at %0.1f ns returned %04h with good status", offset_ns, cut_value));
      if (cut_status && value[1:0] != 0)
        fail($sformatf("read at %0.1f ns completed but RING_STATUS is %04h", offset_ns, value));
      if (!cut_status && value[1:0] == 0)
        fail($sformatf("read at %0.1f ns failed but neither dropped nor cut is set", offset_ns));
    end
    if (value[1:0] == 2'b11) fail($sformatf("one access at %0.1f ns set both dropped and cut", offset_ns));
    if (offset_ns <= -35.0 && value[1:0] != 2'b01)
      fail($sformatf("access %0.1f ns into a core reset: RING_STATUS %04h, expected dropped", -offset_ns, value));
    if (offset_ns >= 6.0 * ring_period_ns && value[1:0] != 2'b00)
      fail($sformatf("access %0.1f ns before a core reset: RING_STATUS %04h", offset_ns, value));
    if (!value[3]) fail("core_ready is low after the core reset");
    expect_register(target, 0, "register after a core reset cut its write");
    ring_write(ADDR_RING_STATUS, 16'h7);
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after clearing");
  endtask

  task automatic run_core_reset();
    set_echoes('{75, 251, 430}, '{40, -30, 24});
    noise = 16;
    ring_write(coef_address(0, 3), 160);
    ring_write(coef_address(1, 3), -120);

    // in mid-traffic, traffic running through the reset
    set_traffic(TRAFFIC_15_17);
    core_cycles(400);
    ring_flush();
    ring_flush();
    pulse_core_reset(min_core_reset_cycles() + 11);
    core_resets++;
    core_cycles(300);
    set_traffic(TRAFFIC_FULL);
    core_cycles(200);

    // during idle, at the minimum length
    settle();
    ring_write(coef_address(2, 2), 300);
    pulse_core_reset(min_core_reset_cycles());
    core_resets++;
    wait_core_ready();
    expect_register(coef_address(2, 2), 0, "coefficient after a core reset");
    expect_register(ADDR_CONTROL, 16'h9, "CONTROL after a core reset");
    set_traffic(TRAFFIC_RANDOM_88);
    core_cycles(300);

    // groups at the release edge (dropped) and the edge after it (group 0)
    for (int variant = 0; variant < 3; variant++) begin
      settle();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (min_core_reset_cycles()) @(negedge core_clk);
      @(posedge core_clk);
      // entries are for the first edge after the pin rises, the release edge, and on
      case (variant)
        0: queue_pattern("0110000000000000000000");
        1: queue_pattern("0100000000000000000000");
        default: queue_pattern("0011111111000000000000");
      endcase
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_resets++;
      wait (script.size() == 0);
      core_cycles(30);
      if (variant == 1 && out_count != 0) fail("a group sampled at the release edge was delivered");
      set_traffic(TRAFFIC_FULL);
      core_cycles(40);
      wait_core_ready();
    end

    // in each phase of a read and a write handshake
    settle();
    for (int step = 0; step <= 14; step++) begin
      access_under_core_reset(0, -45.0 + 8.0 * step);
      access_under_core_reset(1, -45.0 + 8.0 * step);
    end
    $display("core reset sweep: %0d accesses with an open outcome", unsure_accesses);

    // traffic on a fresh configuration
    ring_write(coef_address(0, 2), 200);
    ring_write(coef_address(1, 5), -90);
    set_traffic(TRAFFIC_15_17);
    core_cycles(17 * 20);
    ring_write(coef_address(0, 1), -70);
    core_cycles(17 * 20);
  endtask

  // RING RESET
  task automatic access_under_ring_reset(input bit read, input int offset_cycles);
    int words[$];
    int value;
    bit status;
    frame_meta_t meta;
    int target = coef_address(2, 1);
    int neighbour = coef_address(2, 0);
    int old_value = 16'h0011;
    int new_value = 16'h0722;

    ring_write(target, old_value);
    ring_write(neighbour, 16'h0033);
    meta = read ? meta_of(FRAME_READ, WRITE_AUTO, READ_PLAIN, 0) : meta_of(FRAME_WRITE, WRITE_FUZZY, READ_PLAIN, 0);
    words = '{0, read ? 8'h00 : 8'h80, target, new_value >> 8, new_value & 8'hFF};
    fork
      send_frame(words, meta, ring_gap);
      begin
        // negedge 5 comes just before the rising edge that ends the frame
        ring_cycles(6 + offset_cycles);
        ring_rst_n = 1'b0;
        ring_cycles(4);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(3);
    read_register(target, value, status, 1);
    if (!read && offset_cycles <= 0 && value == new_value)
      fail($sformatf("write cut by a ring reset %0d cycles before its frame ended was performed", -offset_cycles));
    if (!read && offset_cycles >= 5 && value == old_value)
      fail($sformatf("write lost by a ring reset %0d cycles after its frame ended", offset_cycles));
    if (!read && status && value == new_value) begin
      enter_idle_write(target, new_value);
      ring_writes_landed++;
    end
    else if (!status || value != old_value)
      fail($sformatf("register after a ring reset %0d cycles after the frame end: %04h (status %b), expected %04h or %04h",
                     offset_cycles, value, status, old_value, read ? old_value : new_value));
    expect_register(neighbour, 16'h0033, "neighbour after a ring reset");
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after a ring reset");
  endtask

  int ring_writes_landed = 0;

  task automatic run_ring_reset();
    int words[$];
    int value;
    bit status;
    set_echoes('{74, 252, 429}, '{36, -30, 20});
    noise = 16;
    ring_write(coef_address(0, 2), 180);

    // in mid-traffic: the core must not notice
    set_traffic(TRAFFIC_15_17);
    ring_write(coef_address(1, 4), -150);
    ring_flush();
    ring_flush();
    pulse_ring_reset(4);
    ring_cycles(2);
    ring_flush();
    ring_write(coef_address(1, 5), 60);
    ring_flush();
    ring_flush();
    pulse_ring_reset(7);
    ring_cycles(3);
    ring_write(coef_address(2, 5), -40);
    core_cycles(200);

    // in mid-frame: the tail looks like a write and must be ignored
    settle();
    ring_write(coef_address(1, 2), 16'h0044);
    ring_write(coef_address(1, 3), 16'h0055);
    fork
      // words 7 to 11 arrive once the node is out of reset, shaped as a frame of their own
      send_frame('{0, 8'h80, coef_address(1, 2), 8'h06, 8'h66, 8'h11, 8'h22,
                   0, 8'h80, coef_address(1, 3), 8'h07, 8'h77},
                 meta_of(FRAME_WRITE, WRITE_FUZZY, READ_PLAIN, 0), ring_gap);
      begin
        ring_cycles(2);
        ring_rst_n = 1'b0;
        ring_cycles(4);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(2);
    expect_register(coef_address(1, 2), 16'h0044, "register written by a frame cut by a ring reset");
    expect_register(coef_address(1, 3), 16'h0055, "register named in the tail of a cut frame");

    // an access in the first cycle after the release is ignored, one a cycle later is taken
    for (int delay = 0; delay < 2; delay++) begin
      pulse_ring_reset(4);
      ring_cycles(delay + 1);
      send_frame('{0, 8'h80, coef_address(1, 6), 8'h01, 8'h11 + delay},
                 meta_of(FRAME_WRITE, delay ? WRITE_IDLE : WRITE_FUZZY, READ_PLAIN, 0), ring_gap);
      expect_register(coef_address(1, 6), delay ? 16'h0112 : model.read(coef_address(1, 6)),
                      delay ? "write in the second cycle after a ring reset" : "write in the first cycle after a ring reset");
    end

    // in each phase of a handshake
    for (int offset = -4; offset <= 6; offset++) begin
      access_under_ring_reset(0, offset);
      access_under_ring_reset(1, offset);
    end
    $display("ring reset sweep: %0d of 11 writes landed", ring_writes_landed);

    set_traffic(TRAFFIC_RANDOM_88);
    core_cycles(400);
    ring_write(coef_address(2, 2), 75);
    core_cycles(200);
  endtask

  // BOTH RESETS TOGETHER
  task automatic run_resets();
    int cycles;
    set_echoes('{77, 250, 433}, '{40, -26, 22});
    noise = 18;
    for (int round = 0; round < 5; round++) begin
      ring_write(coef_address(round % num_regions, round % TAPS), random_coefficient(400));
      ring_write(ADDR_CONTROL, 32'h9 | ($urandom_range(7) << 2));
      case ($urandom_range(2))
        0: set_traffic(TRAFFIC_15_17);
        1: set_traffic(TRAFFIC_RANDOM_88);
        default: set_traffic(TRAFFIC_FULL);
      endcase
      core_cycles(100 + $urandom_range(200));
      ring_flush();
      ring_flush();
      #($urandom_range(9999) / 1000.0);
      @(negedge core_clk);
      // keep the ring pin off the ring clock's rising edge
      if (ring_phase_ns() < 0.1)
        #0.2;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fork
        begin
          repeat (min_core_reset_cycles()) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          #(4.0 * ring_period_ns);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      core_resets++;
      if ($urandom_range(1)) settle();
      wait_core_ready();
      ring_cycles(2);
      ring_flush();
      expect_register(ADDR_CONTROL, 16'h9, "CONTROL after both resets");
      expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after both resets");
      if (traffic == TRAFFIC_OFF) begin
        for (int i = 0; i < num_regions; i++)
          expect_register(coef_address(i, round % TAPS), 0, "coefficient after both resets");
        set_traffic(TRAFFIC_15_17);
      end
      core_cycles(200);
    end
    settle();
  endtask

  // RING WRITES IN TRAFFIC
  task automatic run_writes();
    int values[8];
    int region;
    int value;
    bit status;
    set_echoes('{75, 252, 431, 606}, '{36, -30, 22, 18});
    noise = 16;

    // coefficient, delay and CONTROL writes checked at their groups
    set_traffic(TRAFFIC_15_17);
    core_cycles(100);
    for (int n = 0; n < 24; n++) begin
      region = $urandom_range(num_regions - 1);
      case (n % 6)
        0, 1, 2: ring_write(coef_address(region, $urandom_range(7)),
                            (n % 6 == 2) ? ((n % 4 < 2) ? 2047 : -2048) : random_coefficient(600));
        3: ring_write(delay_address(region), 72 + $urandom_range(300));
        4: ring_write(ADDR_CONTROL, (n % 12 == 4) ? 32'h0 | ($urandom_range(7) << 2) : 32'h1 | ($urandom_range(7) << 2));
        default: ring_write(ADDR_TRACK_THRESHOLD, $urandom_range(16'hFFFF));
      endcase
      if (n == 12) set_traffic(TRAFFIC_RANDOM_88);
    end
    ring_write(ADDR_CONTROL, 32'h9);

    // delay jump from 100 to 1,000 with live coefficients, in traffic
    for (int j = 0; j < TAPS; j++) values[j] = 200 - 50 * j;
    load_coefficients(1, values);
    ring_write(delay_address(1), 100);
    core_cycles(600);
    ring_write(delay_address(1), 1000);
    core_cycles(300);
    ring_write(delay_address(1), 100);
    core_cycles(300);

    // and during idle
    load_coefficients(2, values);
    settle();
    ring_write(delay_address(2), 100);
    set_traffic(TRAFFIC_FULL);
    core_cycles(400);
    settle();
    ring_write(delay_address(2), 1000);
    set_traffic(TRAFFIC_FULL);
    core_cycles(300);

    // back to back at the minimum frame spacing, during idle
    settle();
    for (int j = 0; j < TAPS; j++) values[j] = random_coefficient(2000);
    for (int j = 0; j < TAPS; j++) ring_write_mode(coef_address(3 % num_regions, j), values[j], WRITE_IDLE, 1);
    ring_write_mode(ADDR_TRACK_THRESHOLD, 16'h0321, WRITE_IDLE, 1);
    ring_write_mode(ADDR_CONTROL, 16'h0D, WRITE_IDLE, 1);
    ring_cycles(2);
    for (int j = 0; j < TAPS; j++) expect_register(coef_address(3 % num_regions, j), values[j] & 16'hFFFF, "back-to-back write");
    expect_register(ADDR_TRACK_THRESHOLD, 16'h0321, "back-to-back write");
    expect_register(ADDR_CONTROL, 16'h0D, "back-to-back write");

    // and in traffic, on a region whose window still lies before the reset,
    // so the group at which each write lands cannot change an output
    settle();
    pulse_core_reset(min_core_reset_cycles());
    core_resets++;
    wait_core_ready();
    region = num_regions - 1;
    ring_write(delay_address(region), 1500);
    set_traffic(TRAFFIC_QUARTER);
    core_cycles(20);
    for (int j = 0; j < TAPS; j++) values[j] = random_coefficient(2000);
    for (int j = 0; j < TAPS; j++) ring_write_mode(coef_address(region, j), values[j], WRITE_FREE, 1);
    ring_cycles(1);
    set_traffic(TRAFFIC_OFF);
    core_cycles(40);
    if (in_count > 240) fail($sformatf("bench: back-to-back writes ran to group %0d", in_count));
    for (int j = 0; j < TAPS; j++) expect_register(coef_address(region, j), values[j] & 16'hFFFF, "back-to-back write in traffic");
    set_traffic(TRAFFIC_FULL);
    core_cycles(400);

    // a write during a core reset is dropped
    settle();
    ring_write(ADDR_RING_STATUS, 16'h7);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(50.0);
    ring_write(coef_address(0, 0), 16'h0555);
    ring_write(ADDR_CONTROL, 16'h1F);
    expect_register(ADDR_RING_STATUS, 16'h1, "RING_STATUS during a core reset");
    repeat (min_core_reset_cycles()) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_resets++;
    wait_core_ready();
    expect_register(ADDR_RING_STATUS, 16'h9, "RING_STATUS after a write during a core reset");
    expect_register(coef_address(0, 0), 0, "write during a core reset");
    expect_register(ADDR_CONTROL, 16'h9, "write during a core reset");
    ring_write(ADDR_RING_STATUS, 16'h1);
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after clearing dropped");
    set_traffic(TRAFFIC_15_17);
    core_cycles(300);

    // small delays in traffic within 256 groups of a core reset
    for (int i = 0; i < num_regions; i++) early_delay_write(i, 72 + i % 6);
  endtask

  // A small delay written soon after a core reset puts the first window after
  // the blanking on a row that is not written yet, so the buffer must wait for it.
  task automatic early_delay_write(input int region, input int delay);
    int values[8];
    settle();
    pulse_core_reset(min_core_reset_cycles());
    core_resets++;
    wait_core_ready();
    ring_write(ADDR_CONTROL, 32'h1);
    for (int j = 0; j < TAPS; j++) values[j] = ((j % 2) ? -1 : 1) * (160 + 30 * j);
    load_coefficients(region, values);
    set_traffic(TRAFFIC_FULL);
    core_cycles(40);
    ring_write(delay_address(region), delay);
    core_cycles(100);
    settle();
    if (model.blank_start[region] < 20 || model.blank_start[region] > 200)
      fail($sformatf("bench: delay write to region %0d landed at group %0d", region, model.blank_start[region]));
  endtask

  // DELAY RANGE
  task automatic run_range();
    int values[8];
    set_echoes('{75, 252, 431}, '{30, -24, 20});
    noise = 16;

    // out-of-range writes in traffic
    set_traffic(TRAFFIC_15_17);
    core_cycles(100);
    range_write(0, 71);
    range_write(1, 1501);
    range_write(2, 2047);
    range_write(0, 72);
    range_write(1, 1500);
    settle();
    expect_register(delay_address(0), 72, "DELAY at the lower end");
    expect_register(delay_address(1), 1500, "DELAY at the upper end");
    expect_register(delay_address(2), 424, "DELAY after a write of 2047");

    // and during idle, with traffic between the error and its clear
    ring_write(delay_address(3), 71);
    expect_register(ADDR_CORE_STATUS, 1, "delay_error after an idle write of 71");
    expect_register(delay_address(3), 600, "DELAY after an idle write of 71");
    play("1111111111");
    core_cycles(30);
    ring_write(ADDR_CORE_STATUS, 1);
    expect_register(ADDR_CORE_STATUS, 0, "delay_error after its clear");

    // one step outside each end on every region, during idle
    for (int i = 0; i < num_regions; i++) begin
      range_write(i, DELAY_MIN - 1);
      range_write(i, DELAY_MAX + 1);
      expect_register(delay_address(i), model.read(delay_address(i)), "DELAY after writes out of range");
    end

    // the tracker against both ends of the range, adaptation off
    ring_write(ADDR_CONTROL, 32'hA);
    ring_write(ADDR_TRACK_THRESHOLD, 100);
    for (int j = 0; j < TAPS; j++) values[j] = (j == 0) ? 800 : 0;
    load_coefficients(0, values);
    load_coefficients(2, values);
    for (int j = 0; j < TAPS; j++) values[j] = (j == 7) ? 800 : 0;
    load_coefficients(1, values);
    load_coefficients(3, values);
    ring_write(delay_address(0), 72);
    ring_write(delay_address(1), 1500);
    ring_write(delay_address(2), 74);
    ring_write(delay_address(3), 1498);
    set_traffic(TRAFFIC_FULL);
    core_cycles(16 * num_regions * 8);
    settle();
    expect_register(delay_address(0), 72, "DELAY held at 72 by the tracker");
    expect_register(delay_address(1), 1500, "DELAY held at 1,500 by the tracker");
    expect_register(delay_address(2), 72, "DELAY tracked down to 72");
    expect_register(delay_address(3), 1500, "DELAY tracked up to 1,500");
    check_model_registers("tracker at the ends");

    // adaptation on as well
    ring_write(ADDR_CONTROL, 32'hB);
    set_traffic(TRAFFIC_15_17);
    core_cycles(16 * num_regions * 6);
    settle();
    check_model_registers("tracker and LMS at the ends");
  endtask

  task automatic range_write(input int region, input int delay);
    bit bad = delay < DELAY_MIN || delay > DELAY_MAX;
    ring_write(delay_address(region), delay);
    expect_register(ADDR_CORE_STATUS, int'(bad), "delay_error");
    if (bad) begin
      ring_write(ADDR_CORE_STATUS, 1);
      expect_register(ADDR_CORE_STATUS, 0, "delay_error after its clear");
    end
  endtask

  // RING FRAMES
  task automatic run_frames();
    int value;
    bit status;
    int target = coef_address(1, 1);
    frame_meta_t other;

    ring_write(target, 16'h0101);
    other = meta_of(FRAME_OTHER, WRITE_FUZZY, READ_PLAIN, 0);

    // requests for later nodes, forwarded with the hop count less one
    for (int h = 0; h < 6; h++) begin
      send_frame('{hop_of(h), 8'h80, target, 8'h07, 8'h77}, other, ring_gap);
      send_frame('{hop_of(h), 8'h00, target, 8'h12, 8'h34}, other, 1);
    end
    expect_register(target, 16'h0101, "register after frames for later nodes");

    // responses from earlier nodes, forwarded unchanged
    send_frame('{0, 8'hC0, target, 8'h07, 8'h77}, other, ring_gap);
    send_frame('{0, 8'h40, target, 8'h07, 8'h77}, other, ring_gap);
    send_frame('{0, 8'h60, 8'h00, 8'hDF, 8'h06}, other, 1);
    send_frame('{0, 8'hE5, 8'h33, 8'hAA, 8'h55}, other, ring_gap);
    expect_register(target, 16'h0101, "register after responses");
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after forwarded frames");

    // frames of four and six words are not performed
    send_frame('{0, 8'h80, target, 8'h07}, other, ring_gap);
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after a four-word write");
    expect_register(target, 16'h0101, "register after a four-word write");
    ring_write(ADDR_RING_STATUS, 16'h4);
    expect_register(ADDR_RING_STATUS, 16'h8, "frame_error after its clear");
    send_frame('{0, 8'h80, target, 8'h07, 8'h77, 8'h99}, other, ring_gap);
    expect_register(target, 16'h0101, "register after a six-word write");
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after a six-word write");
    ring_write(ADDR_RING_STATUS, 16'h4);
    send_frame('{0, 8'h00, target, 8'h00}, other, ring_gap);
    send_frame('{0, 8'h00, ADDR_ID, 8'h00, 8'h00, 8'h5A}, other, ring_gap);
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after short and long reads");
    ring_write(ADDR_RING_STATUS, 16'h4);
    send_frame('{0, 8'h80, target, 8'h07, 8'h77, 8'h00, 8'h80, target, 8'h07, 8'h78}, other, ring_gap);
    send_frame('{3, 8'h80, target}, other, ring_gap);
    expect_register(target, 16'h0101, "register after a ten-word write");
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after a ten-word write");
    ring_write(ADDR_RING_STATUS, 16'h4);
    short_frames(target);

    // mixed frames at the minimum spacing, in traffic
    set_echoes('{75, 252}, '{30, -24});
    set_traffic(TRAFFIC_15_17);
    for (int n = 0; n < 6; n++) begin
      send_frame('{hop_of(n), 8'h80, target, 8'h07, 8'h77}, other, 1);
      send_frame('{0, 8'h40, target, 8'h01, 8'h02}, other, 1);
      ring_write_mode(coef_address(0, n), 16'h0010 * n, WRITE_AUTO, 1);
      send_frame('{0, 8'h00, ADDR_WRITE_GROUP_LOW, 0, 0}, meta_of(FRAME_READ, WRITE_AUTO, READ_RESOLVE, LATEST_WRITE), 1);
    end
    ring_cycles(4);
    ring_flush();
    core_cycles(200);

    // a ring reset in mid-frame, then recovery
    settle();
    fork
      send_frame('{0, 8'h80, target, 8'h06, 8'h66, 8'h11, 8'h22, 0, 8'h80, target, 8'h07, 8'h77},
                 meta_of(FRAME_WRITE, WRITE_FUZZY, READ_PLAIN, 0), ring_gap);
      begin
        ring_cycles(3);
        ring_rst_n = 1'b0;
        ring_cycles(4);
        ring_rst_n = 1'b1;
      end
    join
    expect_register(target, model.read(target), "register after a frame cut by a ring reset");
    ring_write(target, 16'h0202);
    expect_register(target, 16'h0202, "register written after recovery");
    set_traffic(TRAFFIC_RANDOM_88);
    core_cycles(300);

    slow_core_accesses();
    set_traffic(TRAFFIC_15_17);
    core_cycles(300);
  endtask

  // Frames of one to three words for this node, each on its own.
  task automatic short_frames(input int target);
    int first;
    int second;
    frame_meta_t other = meta_of(FRAME_OTHER, WRITE_FUZZY, READ_PLAIN, 0);

    send_frame('{0}, other, ring_gap);
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after a one-word frame");
    ring_write(ADDR_RING_STATUS, 16'h4);
    send_frame('{0, 8'h80}, other, ring_gap);
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after a two-word write");
    ring_write(ADDR_RING_STATUS, 16'h4);
    send_frame('{0, 8'h80, target}, other, ring_gap);
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after a three-word write");
    ring_write(ADDR_RING_STATUS, 16'h4);
    expect_register(target, 16'h0101, "register after short writes");

    // short reads return the fetch before them and start none
    ring_read(target, READ_EXACT, ring_gap, first);
    send_frame('{0, 8'h00}, other, ring_gap);
    send_frame('{0, 8'h00, ADDR_ID}, other, ring_gap);
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, second);
    if (!captured_status.exists(first) || !captured_status[first] || captured_data[first] != 16'h0101)
      fail("the read before two short reads did not return its own fetch");
    expect_register(ADDR_RING_STATUS, 16'hC, "frame_error after short reads");
    ring_write(ADDR_RING_STATUS, 16'h4);

    // short frames for later nodes and short responses are only forwarded
    send_frame('{2}, other, ring_gap);
    send_frame('{1, 8'h80}, other, ring_gap);
    send_frame('{0, 8'h40}, other, ring_gap);
    send_frame('{0, 8'hC0, target}, other, ring_gap);
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after short frames for other nodes");
  endtask

  // HANDSHAKE WITH A SLOW CORE CLOCK
  task automatic slow_core_accesses();
    int values[8];
    int serial;
    int dropped_serial;
    frame_meta_t busy;
    int region = 2 % num_regions;

    // at 1.5 ns frames at the minimum spacing still find the handshake free
    settle();
    set_core_period(1.5);
    core_cycles(8);
    for (int j = 0; j < TAPS; j++) values[j] = random_coefficient(2000);
    for (int j = 0; j < 4; j++) ring_write_mode(coef_address(region, j), values[j], WRITE_IDLE, 1);
    ring_read(coef_address(region, 0), READ_EXACT, 1, serial);
    ring_read(coef_address(region, 1), READ_EXACT, 1, serial);
    for (int j = 4; j < TAPS; j++) ring_write_mode(coef_address(region, j), values[j], WRITE_IDLE, 1);
    for (int j = 0; j < TAPS; j++) ring_read(coef_address(region, j), READ_EXACT, 4, serial);
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after accesses at the minimum spacing, 1.5 ns core clock");

    // at 10 ns every access is spaced out, and each read must return its own register
    settle();
    set_core_period(10.0);
    ring_gap = 20;
    core_cycles(4);
    for (int j = 0; j < TAPS; j++) values[j] = random_coefficient(2000);
    for (int j = 0; j < TAPS; j++) ring_write(coef_address(region, j), values[j]);
    for (int j = 0; j < TAPS; j++)
      expect_register(coef_address(region, j), values[j] & 16'hFFFF, "coefficient read with a 10 ns core clock");
    expect_register(ADDR_CONTROL, 16'h9, "CONTROL with a 10 ns core clock");

    // a second access at the minimum spacing finds the handshake busy and is dropped
    ring_write_mode(coef_address(region, 0), 16'h0123, WRITE_IDLE, 1);
    busy = meta_of(FRAME_WRITE, WRITE_IDLE, READ_PLAIN, 0);
    busy.busy = 1;
    send_frame('{0, 8'h80, coef_address(region, 1), 8'h04, 8'h56}, busy, ring_gap);
    expect_register(ADDR_RING_STATUS, 16'h9, "dropped after a write behind a write");
    expect_register(coef_address(region, 0), 16'h0123, "write ahead of a dropped write");
    expect_register(coef_address(region, 1), values[1] & 16'hFFFF, "write dropped behind a write");
    ring_write(ADDR_RING_STATUS, 16'h1);

    ring_read(coef_address(region, 2), READ_EXACT, 1, serial);
    busy = meta_of(FRAME_READ, WRITE_AUTO, READ_EXACT, 0);
    busy.busy = 1;
    dropped_serial = busy.serial;
    send_frame('{0, 8'h00, coef_address(region, 3), 8'h00, 8'h00}, busy, ring_gap);
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
    if (!captured_status.exists(dropped_serial) || captured_status[dropped_serial])
      fail("a read behind a read returned good status");
    expect_register(ADDR_RING_STATUS, 16'h9, "dropped after a read behind a read");
    ring_write(ADDR_RING_STATUS, 16'h1);

    ring_read(coef_address(region, 4), READ_EXACT, 1, serial);
    busy = meta_of(FRAME_WRITE, WRITE_IDLE, READ_PLAIN, 0);
    busy.busy = 1;
    send_frame('{0, 8'h80, coef_address(region, 5), 8'h07, 8'h89}, busy, ring_gap);
    expect_register(coef_address(region, 5), values[5] & 16'hFFFF, "write dropped behind a read");
    expect_register(ADDR_RING_STATUS, 16'h9, "dropped after a write behind a read");
    ring_write(ADDR_RING_STATUS, 16'h1);

    ring_write_mode(coef_address(region, 6), 16'h0345, WRITE_IDLE, 1);
    busy = meta_of(FRAME_READ, WRITE_AUTO, READ_EXACT, 0);
    busy.busy = 1;
    dropped_serial = busy.serial;
    send_frame('{0, 8'h00, coef_address(region, 6), 8'h00, 8'h00}, busy, ring_gap);
    ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
    if (!captured_status.exists(dropped_serial) || captured_status[dropped_serial])
      fail("a read behind a write returned good status");
    expect_register(coef_address(region, 6), 16'h0345, "write ahead of a dropped read");
    expect_register(ADDR_RING_STATUS, 16'h9, "dropped after a read behind a write");
    ring_write(ADDR_RING_STATUS, 16'h1);
    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after clearing dropped");

    // back to the rated clock
    set_core_period(rated_period_ns);
    ring_gap = 4;
    core_cycles(8);
  endtask

  function automatic int hop_of(int index);
    case (index % 6)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 7;
      4: return 128;
      default: return 255;
    endcase
  endfunction

  // TRACKER
  task automatic run_tracker();
    int values[8];
    set_echoes('{78, 255, 428, 606}, '{60, -50, 40, 45});
    noise = 12;
    drift_count = 0;
    for (int j = 0; j < TAPS; j++) values[j] = (j == 6) ? 240 : 0;
    load_coefficients(0, values);
    for (int j = 0; j < TAPS; j++) values[j] = (j == 7) ? -200 : 0;
    load_coefficients(1, values);
    for (int j = 0; j < TAPS; j++) values[j] = (j == 4) ? 160 : 0;
    load_coefficients(2, values);
    for (int j = 0; j < TAPS; j++) values[j] = (j == 6) ? 180 : 0;
    load_coefficients(3, values);
    ring_write(ADDR_TRACK_THRESHOLD, 300);
    ring_write(ADDR_CONTROL, 32'hB);

    drift_period = 170;
    set_traffic(TRAFFIC_15_17);
    core_cycles(17 * 90);
    settle();
    check_model_registers("tracker in idle");
    for (int i = 0; i < num_regions; i++)
      expect_register(drift_address(i), model.read(drift_address(i)), "TRACK_DRIFT");
    set_traffic(TRAFFIC_RANDOM_88);
    ring_write(ADDR_TRACK_THRESHOLD, 150);
    core_cycles(1200);
    ring_write(ADDR_CONTROL, 32'h9);  // tracking off, the moves in flight still land
    core_cycles(200);
    settle();
    check_model_registers("tracker stopped");
    if (model.moves_applied == 0) fail("bench: the tracker run made no window move");

    // measure of negative taps, three visits of each region from the reset state
    pulse_core_reset(min_core_reset_cycles());
    core_resets++;
    wait_core_ready();
    negative_measure();
  endtask

  // Every coefficient is negative with bits 2:0 clear, so each magnitude of the measure takes the
  // whole negation, and bit 2 of it stuck at 1 moves m by 4 to 28 (by the tap's weight). Three
  // visits from p = v = 0 at m = 672 carry any such error into the position or the drift read
  // back, in either direction; at other visit counts or values some errors cancel in bits 17:2.
  // LMS is off and no move is possible, so m stays as written.
  task automatic negative_measure();
    int values[8];
    int visits_before = model.visits;
    for (int i = 0; i < num_regions; i++) begin
      for (int j = 0; j < TAPS; j++) values[j] = -8 * (1 + i + j);
      load_coefficients(i, values);
    end
    ring_write(ADDR_TRACK_THRESHOLD, 16'hFFFF);
    ring_write(ADDR_CONTROL, 32'hA);  // tracking on, LMS off, threshold 2

    // group 48 x NUM_REGIONS would be the fourth visit of region 0
    set_traffic(TRAFFIC_15_17);
    wait_groups(3 * VISIT_PERIOD * num_regions - 8);
    settle();
    if (model.visits - visits_before != 3 * num_regions)
      fail($sformatf("bench: %0d tracker visits on negative taps, %0d expected", model.visits - visits_before,
                     3 * num_regions));
    check_model_registers("tracker on negative taps");
    for (int i = 0; i < num_regions; i++)
      expect_register(drift_address(i), model.read(drift_address(i)), "TRACK_DRIFT on negative taps");
  endtask

  // WORST DELAYS OF THE LOOP
  // The window buffer has no spare edge at D mod 12 = 11 (the slot of the row is freed on the
  // edge of a row write) and, with an odd count of bubbles in between, at D mod 12 = 5.
  function automatic void parse_delays(input string text, ref int delays[$]);
    int value;
    bit digits;
    delays.delete();
    value = 0;
    digits = 0;
    foreach (text[c]) begin
      if (text[c] >= "0" && text[c] <= "9") begin
        value = value * 10 + (text[c] - "0");
        digits = 1;
      end else if (digits) begin
        delays.push_back(value);
        value = 0;
        digits = 0;
      end
    end
    if (digits) delays.push_back(value);
  endfunction

  // Full-rate traffic of this test, or with +bubble_every=N one bubble in every N cycles
  // (+bubble_phase=P puts the first bubble P cycles earlier).
  traffic_t full_rate = TRAFFIC_FULL;

  task automatic run_worst_delay();
    string text;
    string moves;
    int delays[$];
    int gains[$];
    int values[8];
    int phase;
    delays = '{1499, 83, 1493, 77};
    if ($value$plusargs("delays=%s", text)) parse_delays(text, delays);
    if (delays.size() == 0) fail("bench: +delays= holds no delay");
    if ($value$plusargs("bubble_every=%d", bubble_every)) begin
      phase = 0;
      void'($value$plusargs("bubble_phase=%d", phase));
      if (bubble_every < 2 || phase < 0 || phase >= bubble_every)
        fail($sformatf("bench: +bubble_every=%0d +bubble_phase=%0d out of range", bubble_every, phase));
      else if ($test$plusargs("line_rate")) fail("bench: +bubble_every and +line_rate exclude each other");
      else begin
        full_rate = TRAFFIC_BUBBLE;
        bubble_count = phase;
      end
    end
    if ($value$plusargs("moves=%s", moves)) begin
      if (moves == "down") down_moves($test$plusargs("line_rate"));
      else fail($sformatf("bench: unknown +moves=%s", moves));
      return;
    end

    gains.delete();
    foreach (delays[i]) gains.push_back((i % 2) ? -24 : 30);
    set_echoes(delays, gains);
    noise = 16;
    for (int i = 0; i < num_regions; i++) ring_write(delay_address(i), delays[i % delays.size()]);
    for (int i = 0; i < num_regions; i++) begin
      for (int j = 0; j < TAPS; j++) values[j] = random_coefficient(200);
      load_coefficients(i, values);
    end
    ring_write(ADDR_CONTROL, 32'h1);  // threshold 0: every symbol is fed back

    // history past the deepest delay, then each traffic pattern
    set_traffic(full_rate);
    core_cycles(300 + 600);
    set_traffic(TRAFFIC_15_17);
    core_cycles(17 * 40);
    set_traffic(TRAFFIC_RANDOM_88);
    core_cycles(600);

    // the delays passed on to the next region in full-rate traffic, so each window is refilled
    set_traffic(full_rate);
    for (int i = 0; i < num_regions; i++) ring_write(delay_address(i), delays[(i + 1) % delays.size()]);
    core_cycles(600);
    set_traffic(TRAFFIC_15_17);
    core_cycles(17 * 30);
  endtask

  // Tracker moves of region 0 from 1,499 down to 1,493 in traffic. Tap 0 is written twice on
  // the way, so that the tracker keeps moving down and the coefficient is non-zero at 1,493,
  // where tap 0 of lane 5 takes the newest symbol of the window.
  task automatic down_moves(input bit line_rate);
    int values[8];
    int waited;
    string rate;
    set_echoes('{}, '{});
    noise = 16;
    for (int j = 0; j < TAPS; j++) values[j] = (j == 0) ? 2047 : 0;
    ring_write(delay_address(0), 1499);
    load_coefficients(0, values);
    ring_write(ADDR_CONTROL, 32'h0);  // LMS and tracking off, threshold 0

    set_traffic(line_rate ? TRAFFIC_15_17 : full_rate);
    core_cycles(400);
    ring_write(ADDR_CONTROL, 32'h2);  // tracking on
    ring_flush();
    waited = 0;
    while (model.delay[0] > 1498 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    ring_write(coef_address(0, 0), 2047);
    ring_flush();
    waited = 0;
    while (model.delay[0] > 1493 && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    if (model.delay[0] != 1493) fail($sformatf("bench: region 0 moved to %0d, not to 1493", model.delay[0]));
    ring_write(coef_address(0, 0), 2047);
    core_cycles(600);
    rate = line_rate ? "15 of 17" : (full_rate == TRAFFIC_BUBBLE) ? $sformatf("one bubble in %0d cycles", bubble_every) : "full rate";
    $display("down moves at %s: region 0 at D = %0d after %0d moves", rate, model.delay[0], model.moves_applied);
  endtask

  // RANDOM MIX
  task automatic run_random();
    int value;
    bit status;
    int address;
    int region;
    set_echoes('{72 + $urandom_range(20), 240 + $urandom_range(40), 420 + $urandom_range(40)},
               '{random_coefficient(60), random_coefficient(60), random_coefficient(60)});
    noise = 8 + $urandom_range(30);
    for (int step = 0; step < 100; step++) begin
      region = $urandom_range(num_regions - 1);
      // one reset of each domain in every seed
      case ((step == 30) ? 10 : (step == 60) ? 13 : $urandom_range(11))
        0: set_traffic(TRAFFIC_FULL);
        1: set_traffic(TRAFFIC_15_17);
        2: set_traffic(TRAFFIC_RANDOM_88);
        3: begin
          settle();
          core_cycles($urandom_range(300));
          check_model_registers("random idle");
          address = coef_address(region, $urandom_range(7));
          expect_register(address, model.read(address), "COEF in idle");
        end
        4, 5: ring_write(coef_address(region, $urandom_range(7)), random_coefficient(2048));
        // an error and its clear in one idle group are left out: the order is open
        6: ring_write(delay_address(region), ($urandom_range(9) == 0 && !core_quiet()) ? 71 : 72 + $urandom_range(1428));
        7: ring_write(ADDR_CONTROL, $urandom_range(31));
        8: ring_write(ADDR_TRACK_THRESHOLD, $urandom_range(2000));
        9: begin
          address = $urandom_range(255);
          read_register(address, value, status);
        end
        10, 13: begin
          ring_flush();
          ring_flush();
          if ((step != 30 && $urandom_range(1)) || step == 60) begin
            pulse_ring_reset(4 + $urandom_range(4));
            ring_cycles(2);
          end else begin
            pulse_core_reset(min_core_reset_cycles() + $urandom_range(20));
            core_resets++;
            wait_core_ready();
          end
        end
        default: ring_write(ADDR_CORE_STATUS, 1);
      endcase
      core_cycles(50 + $urandom_range(250));
    end
  endtask


  // MAIN
  initial begin
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    shadow_reset();
    ring_state_reset();
    driven_meta = meta_of(FRAME_OTHER, WRITE_AUTO, READ_PLAIN, 0);
    model_self_check();

    // both resets from time zero
    #(60.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_cycles(4);
    wait_core_ready();
    identify();

    case (test)
      "workload": run_workload();
      "loop": begin
        run_loop();
        // With +worst_delay the run goes on, after a core reset, with the delays of least margin.
        if ($test$plusargs("worst_delay")) begin
          settle();
          pulse_core_reset(min_core_reset_cycles());
          wait_core_ready();
          core_resets++;
          run_worst_delay();
        end
      end
      "history": run_history();
      "idle": run_idle();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      "writes": run_writes();
      "range": run_range();
      "frames": run_frames();
      "tracker": run_tracker();
      "random": run_random();
      "worst_delay": run_worst_delay();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
