// Unit test of the ring node with both clocks and a stand-in for the core units.
`timescale 1ps / 1ps

module dfe_ring_tb #(
  parameter int NUM_REGIONS = 6
);

  localparam logic [15:0] ID_VALUE = 16'hDF00 + 16'(NUM_REGIONS);
  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_RING_STATUS = 8'h01;
  localparam logic [7:0]  ADDR_CORE_STATUS = 8'h02;

  typedef struct {
    bit          write;
    bit          status;
    logic [15:0] data;
  } response_t;

  typedef struct {
    logic [7:0]  address;
    logic [15:0] data;
    logic [31:0] group;
    time         at;
  } token_t;

  // CLOCKS AND RESETS

  int  core_period_ps = 941;
  int  ring_period_ps = 10000;
  int  ring_phase_ps  = 0;
  int  metastable_window_ps = 1500;
  int  slow_core_ps = 25000;     // slowest core clock for a frame right after a ring reset
  int  settle_gap;               // idle ring cycles that cover any handshake at the current clocks

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       core_rst_pin_n = 1'b0;
  logic       ring_rst_pin_n = 1'b0;
  logic [1:0] core_reset_stage_q;
  logic [1:0] ring_reset_stage_q;
  logic       core_reset_n;
  logic       ring_reset_n;

  // Same as dfe_reset_sync: asserted at once, released at the second edge
  always @(posedge core_clk) core_reset_stage_q <= {core_reset_stage_q[0], core_rst_pin_n};
  always @(posedge ring_clk) ring_reset_stage_q <= {ring_reset_stage_q[0], ring_rst_pin_n};
  assign core_reset_n = core_rst_pin_n & core_reset_stage_q[1];
  assign ring_reset_n = ring_rst_pin_n & ring_reset_stage_q[1];

  // DEVICE UNDER TEST

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] read_data;
  logic [31:0] group_count_e1;
  logic        delay_error;
  logic        ring_busy;

  dfe_ring #(
    .NUM_REGIONS (NUM_REGIONS)
  ) dut (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (1'b0),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .read_data      (read_data),
    .group_count_e1 (group_count_e1),
    .delay_error    (delay_error),
    .ring_busy      (ring_busy)
  );

  // The 4-cycle bound holds while the acknowledge, sent 11 core cycles after
  // the launch at the latest, meets the second ring edge with a clean sample
  // (one core period of crossing delay, or the metastability window if wider).
  function automatic bit check_duration();
    int margin;
    margin = (metastable_window_ps > core_period_ps) ? metastable_window_ps : core_period_ps;
    return 11 * core_period_ps + margin < 2 * ring_period_ps;
  endfunction

  // RESULTS

  int    errors;
  int    sections_passed;
  int    sections_failed;
  int    section_errors;
  string section;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0t ps ERROR [%s] %s", $time, section, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  task automatic begin_section(string name);
    section = name;
    section_errors = errors;
  endtask

  task automatic end_section();
    if (errors == section_errors) begin
      sections_passed++;
      $display("PASS %s", section);
    end else begin
      sections_failed++;
      $display("FAIL %s (%0d errors)", section, errors - section_errors);
    end
  endtask

  // STAND-IN FOR THE CORE UNITS

  logic [31:0] group_base = 32'h0001_FFF0;
  logic [31:0] group_count_q;
  logic [1:0]  traffic_q;
  logic        busy_seen_q;
  logic        branch_open_q;
  logic [15:0] standin_q [256];
  logic [7:0]  addr_e2_q;
  logic        valid_e2_q;
  logic        write_e2_q;
  logic [15:0] wdata_e2_q;
  logic [15:0] standin_read_q;
  logic [15:0] read_late_q;
  logic        delay_error_pulse = 1'b0;
  logic        clash_armed = 1'b0;

  function automatic bit standin_owns(logic [7:0] address);
    return address == 8'h03 || address == 8'h04 || (address >= 8'h10 && address < 8'h80);
  endfunction

  function automatic logic [15:0] reset_value(logic [7:0] address);
    return {address ^ 8'hA5, ~address};
  endfunction

  // Groups on two cycles of three
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      group_count_q <= group_base;
      traffic_q     <= 2'd0;
    end else begin
      traffic_q <= (traffic_q == 2'd2) ? 2'd0 : traffic_q + 2'd1;
      if (traffic_q != 2'd0) group_count_q <= group_count_q + 32'd1;
    end
  end

  assign group_count_e1 = group_count_q;

  // Gated branch: the enable is two registers behind ring_busy, as late as
  // the idle controller may be, and open during reset.
  always @(posedge core_clk) begin
    busy_seen_q   <= ring_busy;
    branch_open_q <= busy_seen_q | ~core_reset_n;
  end

  // Registers: E2 copy of the request, write at E3, read register. One more
  // stage delays read_data to just before the fourth edge after the address,
  // the latest the units may deliver it, so that an early sample is caught.
  always @(posedge core_clk) begin
    if (branch_open_q) begin
      if (!core_reset_n) begin
        for (int a = 0; a < 256; a++) standin_q[a] <= reset_value(8'(a));
        valid_e2_q     <= 1'b0;
        write_e2_q     <= 1'b0;
        standin_read_q <= 16'd0;
        read_late_q    <= 16'd0;
      end else begin
        if (cfg_valid) addr_e2_q <= cfg_addr;
        valid_e2_q <= cfg_valid;
        write_e2_q <= cfg_write;
        wdata_e2_q <= cfg_wdata;
        if (valid_e2_q && write_e2_q && standin_owns(addr_e2_q)) standin_q[addr_e2_q] <= wdata_e2_q;
        standin_read_q <= standin_owns(addr_e2_q) ? standin_q[addr_e2_q] : 16'd0;
        read_late_q    <= standin_read_q;
      end
    end
  end

  assign read_data   = read_late_q;
  assign delay_error = delay_error_pulse | (clash_armed & cfg_valid & cfg_write);

  // CORE SIDE CHECKS

  token_t      tokens[$];
  logic [7:0]  read_starts[$];
  logic [2:0]  busy_history_q;
  logic        valid_d1_q;
  logic        valid_d2_q;
  logic [7:0]  addr_d1_q;
  int          busy_rises;
  logic        busy_d1_q;

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (cfg_valid && !branch_open_q) fail("cfg_valid while the branch is closed");
      if (cfg_valid && cfg_write) begin
        if (!(ring_busy && (&busy_history_q))) fail("write token less than 3 cycles after ring_busy rose");
        tokens.push_back('{address: cfg_addr, data: cfg_wdata, group: group_count_e1, at: $time});
      end
      if (cfg_valid && !cfg_write && !valid_d1_q) read_starts.push_back(cfg_addr);
      if (cfg_valid && valid_d1_q && cfg_addr != addr_d1_q) fail("cfg_addr changed during an access");
      if ((cfg_valid || valid_d1_q || valid_d2_q) && !ring_busy) fail("ring_busy low within 2 cycles of an access");
      if (ring_busy && !busy_d1_q) busy_rises++;
    end
    // the address is held from one access to the next, also through a reset
    if (cfg_addr !== addr_d1_q && !(ring_busy && !busy_d1_q)) fail("cfg_addr changed outside the start of an access");
    busy_history_q <= {busy_history_q[1:0], ring_busy};
    valid_d1_q     <= cfg_valid;
    valid_d2_q     <= valid_d1_q;
    addr_d1_q      <= cfg_addr;
    busy_d1_q      <= ring_busy;
  end

  // RING MODEL AND CHECKS

  localparam int KIND_EXACT     = 0;
  localparam int KIND_STATUS    = 1;
  localparam int KIND_DATA_HIGH = 2;
  localparam int KIND_DATA_LOW  = 3;
  localparam int KIND_WRITE_END = 4;

  logic       model_armed_q;
  int         model_count_q;
  logic       model_for_node_q;
  logic       model_write_q;
  logic       model_valid_q;
  logic [7:0] model_data_q;
  int         model_kind_q;
  response_t  responses[$];
  response_t  building;

  always @(posedge ring_clk) begin : ring_model
    logic [7:0] word;
    int         kind;
    word = 8'd0;
    kind = KIND_EXACT;
    if (!ring_reset_n) begin
      model_armed_q <= 1'b0;
      model_count_q <= 0;
      model_valid_q <= 1'b0;
      model_data_q  <= 8'd0;
      model_kind_q  <= KIND_EXACT;
    end else begin
      if (!ring_in_valid) model_armed_q <= 1'b1;
      if (model_armed_q && ring_in_valid) begin
        word = ring_in_data;
        case (model_count_q)
          0: begin
            model_for_node_q <= (ring_in_data == 8'd0);
            if (ring_in_data != 8'd0) word = ring_in_data - 8'd1;
          end
          1: begin
            if (model_for_node_q && !ring_in_data[6]) begin
              word[6] = 1'b1;
              model_write_q <= ring_in_data[7];
              if (!ring_in_data[7]) kind = KIND_STATUS;
            end else begin
              model_for_node_q <= 1'b0;
            end
          end
          3: if (model_for_node_q && !model_write_q) kind = KIND_DATA_HIGH;
          4: if (model_for_node_q) kind = model_write_q ? KIND_WRITE_END : KIND_DATA_LOW;
          default: ;
        endcase
        model_count_q <= model_count_q + 1;
        model_valid_q <= 1'b1;
      end else begin
        model_count_q <= 0;
        model_valid_q <= 1'b0;
      end
      model_data_q <= word;
      model_kind_q <= kind;
    end
  end

  // One cycle of latency: the output after an edge is the model of the word it took
  always @(negedge ring_clk) begin
    if (ring_out_valid !== model_valid_q) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, model_valid_q));
    end else if (!model_valid_q) begin
      if (ring_out_data !== 8'd0) fail("ring_out_data not zero while ring_out_valid is low");
    end else begin
      case (model_kind_q)
        KIND_STATUS: begin
          if ((ring_out_data & 8'hDF) !== (model_data_q & 8'hDF))
            fail($sformatf("word 1 %h, expected %h apart from bit 5", ring_out_data, model_data_q));
          building.write  = 1'b0;
          building.status = ring_out_data[5];
        end
        KIND_DATA_HIGH: building.data[15:8] = ring_out_data;
        KIND_DATA_LOW: begin
          building.data[7:0] = ring_out_data;
          if (!building.status && building.data != 16'd0) fail("data returned with a failed fetch");
          responses.push_back(building);
        end
        KIND_WRITE_END: begin
          if (ring_out_data !== model_data_q) fail($sformatf("word %h, expected %h", ring_out_data, model_data_q));
          responses.push_back('{write: 1'b1, status: 1'b0, data: 16'd0});
        end
        default: begin
          if (ring_out_data !== model_data_q) fail($sformatf("word %h, expected %h", ring_out_data, model_data_q));
        end
      endcase
    end
  end

  // Handshake length in ring cycles, launch edge to the edge that registers the result
  int handshake_cycles;
  int handshake_longest;
  bit handshake_open;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      handshake_open = 1'b0;
    end else begin
      if (handshake_open) begin
        handshake_cycles++;
        if (dut.complete) begin
          handshake_open = 1'b0;
          if (check_duration() && handshake_cycles > handshake_longest) handshake_longest = handshake_cycles;
          if (check_duration() && handshake_cycles > 4)
            fail($sformatf("handshake took %0d ring cycles", handshake_cycles));
        end else if (dut.cut) begin
          handshake_open = 1'b0;
        end
      end
      if (dut.launch) begin
        handshake_open   = 1'b1;
        handshake_cycles = 0;
      end
    end
  end

  // METASTABILITY

  // A first synchronizer stage that samples a change less than
  // metastable_window_ps before its edge resolves at random to the old value,
  // so the change arrives one edge later. Each synchronizer draws on its own.
  time request_changed_at;
  time acknowledge_changed_at;
  time ready_changed_at;
  int  metastable_events;

  logic request_last;
  logic acknowledge_last;
  logic ready_last;

  // Each source is a register, so it changes only just after its own edge
  always @(posedge ring_clk) begin
    #1;
    if (dut.request_q !== request_last) request_changed_at = $time - 1;
    request_last = dut.request_q;
  end

  always @(posedge core_clk) begin
    #1;
    if (dut.acknowledge_q !== acknowledge_last) acknowledge_changed_at = $time - 1;
    if (dut.core_ready_q !== ready_last) ready_changed_at = $time - 1;
    acknowledge_last = dut.acknowledge_q;
    ready_last       = dut.core_ready_q;
  end

  // First stages as they stand before the next edge
  logic request_stage1;
  logic acknowledge_stage1;
  logic ready_stage1;

  always @(negedge core_clk) request_stage1 = dut.u_request_sync.stage1_q;
  always @(negedge ring_clk) begin
    acknowledge_stage1 = dut.u_acknowledge_sync.stage1_q;
    ready_stage1       = dut.u_core_ready_sync.stage1_q;
  end

  always @(posedge core_clk) begin : request_metastable
    logic old;
    old = request_stage1;
    if (metastable_window_ps > 0 && dut.request_q !== old && $time - request_changed_at < time'(metastable_window_ps)
        && $urandom_range(1) == 1) begin
      metastable_events++;
      #1;
      force dut.u_request_sync.stage1_q = old;
      #1;
      release dut.u_request_sync.stage1_q;
    end
  end

  always @(posedge ring_clk) begin : acknowledge_metastable
    logic old;
    old = acknowledge_stage1;
    if (metastable_window_ps > 0 && dut.acknowledge_q !== old && $time - acknowledge_changed_at < time'(metastable_window_ps)
        && $urandom_range(1) == 1) begin
      metastable_events++;
      #1;
      force dut.u_acknowledge_sync.stage1_q = old;
      #1;
      release dut.u_acknowledge_sync.stage1_q;
    end
  end

  always @(posedge ring_clk) begin : ready_metastable
    logic old;
    old = ready_stage1;
    if (metastable_window_ps > 0 && dut.core_ready_q !== old && $time - ready_changed_at < time'(metastable_window_ps)
        && $urandom_range(1) == 1) begin
      metastable_events++;
      #1;
      force dut.u_core_ready_sync.stage1_q = old;
      #1;
      release dut.u_core_ready_sync.stage1_q;
    end
  end

  // RING DRIVER

  // Words on consecutive edges, then gap idle edges before the next frame
  task automatic drive_frame(input logic [7:0] words[$], input int gap);
    foreach (words[i]) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data  = words[i];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
    repeat (gap - 1) @(posedge ring_clk);
  endtask

  function automatic void make_frame(output logic [7:0] words[$], input logic [7:0] hop, input bit write,
                                     input logic [7:0] address, input logic [15:0] data);
    words = '{hop, write ? 8'h80 : 8'h00, address, data[15:8], data[7:0]};
  endfunction

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data, input int gap,
                        output response_t response);
    logic [7:0] words[$];
    if (responses.size() != 0) begin
      fail($sformatf("%0d responses not taken", responses.size()));
      responses.delete();
    end
    make_frame(words, 8'd0, write, address, data);
    drive_frame(words, gap);
    @(negedge ring_clk);
    #1;
    if (responses.size() == 0) begin
      fail("no response");
      response = '{write: write, status: 1'b0, data: 16'hXXXX};
    end else begin
      response = responses.pop_front();
      if (response.write != write) fail("response of the wrong kind");
    end
  endtask

  task automatic read(input logic [7:0] address, input int gap, output response_t response);
    access(1'b0, address, 16'd0, gap, response);
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data, input int gap = 0);
    response_t response;
    access(1'b1, address, data, (gap == 0) ? settle_gap : gap, response);
    expect_true(response.write, "write answered as a read");
  endtask

  task automatic expect_response(input response_t response, input bit status, input logic [15:0] data,
                                 input string what);
    if (response.status !== status || response.data !== data)
      fail($sformatf("%s: status %b data %h, expected %b %h", what, response.status, response.data, status, data));
  endtask

  // Two reads: the second returns the first one's fetch
  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    response_t response;
    read(address, settle_gap, response);
    read(ADDR_ID, settle_gap, response);
    if (!response.status) fail($sformatf("read of %h failed", address));
    value = response.data;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [15:0] actual;
    read_register(address, actual);
    if (actual !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, actual, value));
  endtask

  function automatic logic [15:0] ring_status(bit ready, bit frame_error, bit cut, bit dropped);
    return {12'd0, ready, frame_error, cut, dropped};
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic core_reset_pulse();
    int length;
    length = (16 * core_period_ps > 40000) ? 16 * core_period_ps : 40000;
    core_rst_pin_n = 1'b0;
    #(length);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_pin_n = 1'b0;
    #(4 * ring_period_ps);
    ring_rst_pin_n = 1'b1;
  endtask

  function automatic void set_clocks(int core_ps);
    core_period_ps = core_ps;
    settle_gap     = (12 * core_period_ps) / ring_period_ps + 5;
  endfunction

  // TESTS

  task automatic test_reset_and_id();
    response_t response;
    begin_section("first read after reset, ID");
    expect_true(!ring_busy && !cfg_valid, "core side busy after reset");
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b0, 16'd0, "first read after reset");
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b1, ID_VALUE, "ID");
    expect_register(ADDR_RING_STATUS, ring_status(1, 0, 0, 0), "RING_STATUS after reset");
    end_section();
  endtask

  task automatic test_other_nodes();
    logic [7:0] words[$];
    int rises;
    begin_section("frames for other nodes and responses");
    rises = busy_rises;
    tokens.delete();
    make_frame(words, 8'd1, 1'b1, 8'h13, 16'h1234);
    drive_frame(words, 1);
    make_frame(words, 8'd2, 1'b0, 8'h13, 16'h0000);
    drive_frame(words, 1);
    make_frame(words, 8'd255, 1'b1, 8'h00, 16'hFFFF);
    drive_frame(words, 1);
    // responses, hop count zero, word 1 bit 6 set
    words = '{8'h00, 8'h40, 8'h13, 8'h12, 8'h34};
    drive_frame(words, 1);
    words = '{8'h00, 8'hC0, 8'h13, 8'h56, 8'h78};
    drive_frame(words, 1);
    words = '{8'h00, 8'h7F, 8'h02, 8'h00, 8'h01, 8'h99};
    drive_frame(words, 1);
    // wrong lengths for other nodes
    words = '{8'h03, 8'h80, 8'h13};
    drive_frame(words, 1);
    words = '{8'h01, 8'h00, 8'h13, 8'h00, 8'h00, 8'h00, 8'h00};
    drive_frame(words, 2);
    @(negedge ring_clk);
    expect_true(responses.size() == 0, "response recorded for another node's frame");
    responses.delete();
    ring_cycles(settle_gap);
    expect_true(busy_rises == rises, "core access for another node's frame");
    expect_true(tokens.size() == 0, "write token for another node's frame");
    expect_register(ADDR_RING_STATUS, ring_status(1, 0, 0, 0), "RING_STATUS after foreign frames");
    end_section();
  endtask

  task automatic test_write_read();
    response_t response;
    begin_section("posted writes and read-after-read");
    tokens.delete();
    write(8'h13, 16'h1234);
    write(8'h47, 16'hBEEF);
    write(8'h03, 16'h0015);
    expect_true(tokens.size() == 3, "three writes, three tokens");
    if (tokens.size() == 3) begin
      expect_true(tokens[0].address == 8'h13 && tokens[0].data == 16'h1234, "first token");
      expect_true(tokens[1].address == 8'h47 && tokens[1].data == 16'hBEEF, "second token");
      expect_true(tokens[2].address == 8'h03 && tokens[2].data == 16'h0015, "third token");
    end
    read(8'h13, settle_gap, response);
    read(8'h47, settle_gap, response);
    expect_response(response, 1'b1, 16'h1234, "fetch of 0x13");
    read(8'hF0, settle_gap, response);
    expect_response(response, 1'b1, 16'hBEEF, "fetch of 0x47");
    read(8'h03, settle_gap, response);
    expect_response(response, 1'b1, 16'h0000, "fetch of an unused address");
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b1, 16'h0015, "fetch of 0x03");
    expect_true(tokens.size() == 3, "reads gave write tokens");
    end_section();
  endtask

  task automatic test_write_group();
    logic [31:0] group;
    begin_section("WRITE_GROUP and read-only registers");
    tokens.delete();
    write(8'h14, 16'h0F0F);
    group = tokens[$].group;
    expect_register(8'h05, group[15:0], "WRITE_GROUP_LOW");
    expect_register(8'h06, group[31:16], "WRITE_GROUP_HIGH");
    write(ADDR_ID, 16'h1234);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    write(8'h06, 16'hFFFF);
    group = tokens[$].group;
    expect_register(8'h06, group[31:16], "WRITE_GROUP_HIGH after a write to it");
    expect_register(8'h05, group[15:0], "WRITE_GROUP_LOW after a write to WRITE_GROUP_HIGH");
    // The write group sits behind a leaf gate that only a write or a reset opens
    core_reset_pulse();
    ring_cycles(10);
    expect_register(8'h05, 16'h0000, "WRITE_GROUP_LOW after a core reset");
    expect_register(8'h06, 16'h0000, "WRITE_GROUP_HIGH after a core reset");
    end_section();
  endtask

  // Gap 1 always returns a fetch still in flight; from settle_gap on it is complete
  task automatic test_read_spacing();
    response_t response;
    logic [7:0] address;
    int gaps[$] = '{1, 1, 2, 3, 4, 6, 1, 2, 3, 8};
    int ready_gap;
    begin_section("read spacing and fetch status");
    ready_gap = (11 * core_period_ps) / ring_period_ps + 2;
    address = 8'h20;
    read(address, gaps[0], response);
    for (int i = 1; i < gaps.size(); i++) begin
      read(address + 8'd1, gaps[i], response);
      if (response.status) begin
        expect_true(response.data == standin_q[address], "returned data of a completed fetch");
      end
      if (gaps[i - 1] == 1) expect_true(!response.status, "fetch complete one idle cycle after its frame");
      if (gaps[i - 1] >= ready_gap)
        expect_true(response.status, $sformatf("fetch not complete %0d idle cycles after its frame", gaps[i - 1]));
      address++;
    end
    ring_cycles(settle_gap);
    read(ADDR_ID, settle_gap, response);
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b1, ID_VALUE, "ID");
    end_section();
  endtask

  task automatic test_dropped_in_reset();
    response_t response;
    begin_section("accesses during a core reset are dropped");
    tokens.delete();
    core_rst_pin_n = 1'b0;
    ring_cycles(6);
    write(8'h20, 16'h5555);
    read(8'h21, settle_gap, response);
    read(ADDR_RING_STATUS, settle_gap, response);
    expect_response(response, 1'b0, 16'd0, "fetch of a read dropped in reset");
    read(ADDR_RING_STATUS, settle_gap, response);
    expect_response(response, 1'b1, ring_status(0, 0, 0, 1), "RING_STATUS during core reset");
    core_rst_pin_n = 1'b1;
    ring_cycles(10);
    expect_true(tokens.size() == 0, "write performed during core reset");
    expect_register(8'h20, reset_value(8'h20), "register written during core reset");
    expect_register(ADDR_RING_STATUS, ring_status(1, 0, 0, 1), "RING_STATUS after core reset");
    write(ADDR_RING_STATUS, 16'h0001);
    expect_register(ADDR_RING_STATUS, ring_status(1, 0, 0, 0), "dropped cleared");
    end_section();
  endtask

  // A core clock far below its rating keeps the handshake busy across frames
  task automatic test_dropped_busy();
    response_t response;
    int saved;
    begin_section("accesses that find the handshake busy are dropped");
    saved = core_period_ps;
    set_clocks(30000);
    ring_cycles(10);
    tokens.delete();
    write(8'h30, 16'h1111, 1);
    write(8'h31, 16'h2222, 1);
    ring_cycles(settle_gap);
    expect_true(tokens.size() == 1 && tokens[0].address == 8'h30, "second write not dropped");
    read(8'h30, 1, response);
    read(8'h31, 1, response);
    ring_cycles(settle_gap);
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b0, 16'd0, "fetch of a dropped read");
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b1, ID_VALUE, "ID at a slow core clock");
    expect_register(8'h30, 16'h1111, "first write");
    expect_register(8'h31, reset_value(8'h31), "dropped write");
    // a RING_STATUS read takes the fetch over from a core read in flight
    read(8'h30, 1, response);
    read(ADDR_RING_STATUS, 1, response);
    ring_cycles(settle_gap);
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b1, ring_status(1, 0, 0, 1), "RING_STATUS read during a core read");
    set_clocks(saved);
    ring_cycles(10);
    expect_register(ADDR_RING_STATUS, ring_status(1, 0, 0, 1), "dropped set");
    write(ADDR_RING_STATUS, 16'h0007);
    end_section();
  endtask

  // A cut in the cycle of a write that clears it stays set. The handshake is
  // held open by a slow core clock while the reset moves across the write.
  time cut_at;
  time cut_clear_at;

  always @(posedge ring_clk) begin
    if (dut.cut) cut_at = $time;
    if (dut.status_access && dut.frame_write_q && dut.frame_wdata_q[1]) cut_clear_at = $time;
  end

  task automatic test_cut_against_clear();
    response_t   response;
    logic [15:0] status;
    int          saved;
    int          same_cycle;
    begin_section("cut in the cycle of its clear");
    saved = core_period_ps;
    set_clocks(30000);
    ring_cycles(10);
    same_cycle = 0;
    for (int j = 0; j < 28; j++) begin
      cut_at       = 0;
      cut_clear_at = 0;
      read(8'h13, 1, response);
      expect_response(response, 1'b1, ID_VALUE, $sformatf("j=%0d: fetch before the read", j));
      fork
        write(ADDR_RING_STATUS, 16'h0002, 1);
        begin
          #(j * ring_period_ps / 4 + 100);
          core_reset_pulse();
        end
      join
      ring_cycles(10);
      read_register(ADDR_RING_STATUS, status);
      expect_true(cut_at != 0 && cut_clear_at != 0, $sformatf("j=%0d: no cut or no clear", j));
      expect_true(status == ring_status(1, 0, cut_at >= cut_clear_at, 0),
                  $sformatf("j=%0d: cut %b with the cut at %0t and the clear at %0t", j, status[1], cut_at, cut_clear_at));
      if (cut_at == cut_clear_at) same_cycle++;
      write(ADDR_RING_STATUS, 16'h0007);
    end
    expect_true(same_cycle > 0, "no cut fell in the cycle of the clear");
    set_clocks(saved);
    ring_cycles(10);
    end_section();
  endtask

  // With a slow core clock the core side is still busy after a ring reset
  // when the next frame ends. That frame must be dropped, or performed whole.
  task automatic test_ring_reset_slow_core();
    response_t   response;
    logic [7:0]  address;
    logic [15:0] status;
    bit          taken;
    int          saved;
    int          dropped_count;
    begin_section("frame right after a ring reset with the core side busy");
    saved = core_period_ps;
    set_clocks(slow_core_ps);
    ring_cycles(10);
    dropped_count = 0;
    for (int j = 0; j < 4; j++) begin
      for (int m = 0; m < 24; m++) begin
        address = 8'h21 + 8'(m);
        read(8'h20, 1, response);
        #(j * ring_period_ps / 2 + 100);
        ring_reset_pulse();
        ring_cycles(3 + m);
        read(address, 1, response);
        ring_cycles(settle_gap);
        read(ADDR_RING_STATUS, settle_gap, response);
        taken = response.status;
        if (taken) begin
          expect_true(response.data == standin_q[address], $sformatf("j=%0d m=%0d: wrong data %h", j, m, response.data));
        end else begin
          expect_true(response.data == 16'd0, $sformatf("j=%0d m=%0d: data with a failed fetch", j, m));
        end
        read(ADDR_ID, settle_gap, response);
        status = response.data;
        expect_true(response.status && status == ring_status(1, 0, 0, !taken),
                    $sformatf("j=%0d m=%0d: RING_STATUS %h with the fetch %s", j, m, status, taken ? "taken" : "failed"));
        if (!taken) dropped_count++;
        write(ADDR_RING_STATUS, 16'h0007);
      end
    end
    expect_true(dropped_count > 0, "no frame found the core side busy");
    $display("  %0d of 96 frames found the core side busy", dropped_count);
    set_clocks(saved);
    ring_cycles(10);
    end_section();
  endtask

  // A core reset at random points of a read that the core side has taken.
  // Repeated, so that the metastability model splits core_ready from the
  // acknowledge often enough to show a false completion.
  task automatic test_core_reset_mid_read();
    response_t   response;
    response_t   in_flight;
    logic [7:0]  address;
    logic [15:0] status;
    int          cuts;
    int          saved_window;
    begin_section("core reset while the core side reads, repeated");
    cuts = 0;
    saved_window = metastable_window_ps;
    if (metastable_window_ps > 0) metastable_window_ps = 3000;
    for (int n = 0; n < 400; n++) begin
      address = 8'h40 + 8'(n % 32);
      read(address, 1, response);
      expect_response(response, 1'b1, ID_VALUE, $sformatf("n=%0d: fetch before the read", n));
      @(posedge ring_clk);
      #($urandom_range(12 * core_period_ps, 2 * core_period_ps));
      core_reset_pulse();
      ring_cycles(10);
      read(ADDR_ID, settle_gap, in_flight);
      read(ADDR_RING_STATUS, settle_gap, response);
      read(ADDR_ID, settle_gap, response);
      status = response.data;
      expect_true(response.status && (status & 16'hFFFD) == ring_status(1, 0, 0, 0),
                  $sformatf("n=%0d: RING_STATUS %h", n, status));
      expect_true(( in_flight.status && in_flight.data == reset_value(address) && !status[1]) ||
                  (!in_flight.status && in_flight.data == 16'd0 && status[1]),
                  $sformatf("n=%0d: fetch %b %h with cut %b", n, in_flight.status, in_flight.data, status[1]));
      if (status[1]) cuts++;
      write(ADDR_RING_STATUS, 16'h0007);
    end
    metastable_window_ps = saved_window;
    $display("  %0d of 400 reads cut", cuts);
    end_section();
  endtask

  task automatic test_frame_error();
    logic [7:0] words[$];
    logic [7:0] full[$];
    response_t response;
    int lengths[$] = '{1, 2, 3, 4, 6, 7, 8, 13, 14};
    int rises;
    begin_section("frames of wrong length");
    foreach (lengths[i]) begin
      tokens.delete();
      rises = busy_rises;
      full  = '{8'h00, 8'h80, 8'h15, 8'hA5, 8'h5A, 8'h00, 8'h80, 8'h16, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66};
      words = full[0:lengths[i] - 1];
      drive_frame(words, settle_gap);
      @(negedge ring_clk);
      responses.delete();
      expect_true(busy_rises == rises && tokens.size() == 0, $sformatf("write of %0d words performed", lengths[i]));
      expect_register(ADDR_RING_STATUS, ring_status(1, 1, 0, 0), $sformatf("frame_error after %0d words", lengths[i]));
      write(ADDR_RING_STATUS, 16'h0004);
    end
    // a read of six words returns the previous fetch and starts none
    read(8'h13, settle_gap, response);
    full = '{8'h00, 8'h00, 8'h47, 8'h00, 8'h00, 8'h00};
    drive_frame(full, settle_gap);
    @(negedge ring_clk);
    expect_true(responses.size() == 1, "response of a six-word read");
    if (responses.size() == 1) expect_response(responses[0], 1'b1, standin_q[8'h13], "six-word read");
    responses.delete();
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b1, standin_q[8'h13], "fetch after a six-word read");
    read(ADDR_RING_STATUS, settle_gap, response);
    read(ADDR_ID, settle_gap, response);
    expect_response(response, 1'b1, ring_status(1, 1, 0, 0), "frame_error after a six-word read");
    write(ADDR_RING_STATUS, 16'h0004);
    expect_register(ADDR_RING_STATUS, ring_status(1, 0, 0, 0), "frame_error cleared");
    end_section();
  endtask

  task automatic test_ring_status_clear();
    logic [7:0] words[$];
    response_t response;
    begin_section("RING_STATUS write 1 to clear");
    words = '{8'h00, 8'h80, 8'h15};
    drive_frame(words, settle_gap);
    core_rst_pin_n = 1'b0;
    ring_cycles(6);
    write(8'h20, 16'h0001);
    core_rst_pin_n = 1'b1;
    ring_cycles(10);
    // a read cut at once by a core reset
    read(8'h13, 1, response);
    expect_response(response, 1'b1, ID_VALUE, "fetch before the cut read");
    core_reset_pulse();
    ring_cycles(10);
    responses.delete();
    expect_register(ADDR_RING_STATUS, ring_status(1, 1, 1, 1), "all three set");
    write(ADDR_RING_STATUS, 16'h0000);
    expect_register(ADDR_RING_STATUS, ring_status(1, 1, 1, 1), "write of zero");
    write(ADDR_RING_STATUS, 16'h0008);
    expect_register(ADDR_RING_STATUS, ring_status(1, 1, 1, 1), "write to core_ready");
    write(ADDR_RING_STATUS, 16'h0002);
    expect_register(ADDR_RING_STATUS, ring_status(1, 1, 0, 1), "cut cleared");
    write(ADDR_RING_STATUS, 16'h0001);
    expect_register(ADDR_RING_STATUS, ring_status(1, 1, 0, 0), "dropped cleared");
    write(ADDR_RING_STATUS, 16'hFFFC);
    expect_register(ADDR_RING_STATUS, ring_status(1, 0, 0, 0), "frame_error cleared");
    end_section();
  endtask

  task automatic test_core_status();
    begin_section("CORE_STATUS delay_error");
    expect_register(ADDR_CORE_STATUS, 16'd0, "CORE_STATUS after reset");
    @(posedge core_clk);
    #1;
    delay_error_pulse = 1'b1;
    @(posedge core_clk);
    #1;
    delay_error_pulse = 1'b0;
    expect_register(ADDR_CORE_STATUS, 16'd1, "delay_error set");
    write(ADDR_CORE_STATUS, 16'hFFFE);
    expect_register(ADDR_CORE_STATUS, 16'd1, "write without bit 0");
    write(ADDR_CORE_STATUS, 16'h0001);
    expect_register(ADDR_CORE_STATUS, 16'd0, "delay_error cleared");
    clash_armed = 1'b1;
    write(ADDR_CORE_STATUS, 16'h0001);
    clash_armed = 1'b0;
    expect_register(ADDR_CORE_STATUS, 16'd1, "error in the cycle of the clear");
    write(ADDR_CORE_STATUS, 16'h0001);
    expect_register(ADDR_CORE_STATUS, 16'd0, "cleared again");
    @(posedge core_clk);
    #1;
    delay_error_pulse = 1'b1;
    @(posedge core_clk);
    #1;
    delay_error_pulse = 1'b0;
    core_reset_pulse();
    ring_cycles(10);
    expect_register(ADDR_CORE_STATUS, 16'd0, "CORE_STATUS after core reset");
    end_section();
  endtask

  // A core reset in each core cycle from the launch edge to past the handshake
  task automatic test_core_reset_sweep(input bit is_write);
    response_t   response;
    response_t   in_flight;
    logic [7:0]  words[$];
    logic [7:0]  address;
    logic [15:0] value;
    logic [15:0] status;
    time         launch_at;
    time         reset_at;
    int          steps;
    int          first_uncut;
    int          last_cut;
    bit          was_cut;
    begin_section(is_write ? "core reset in each cycle of a write handshake" :
                             "core reset in each cycle of a read handshake");
    steps       = (6 * ring_period_ps) / core_period_ps + 1;
    first_uncut = -1;
    last_cut    = -1;
    for (int k = 0; k <= steps; k++) begin
      address = 8'h40 + 8'(k % 32);
      value   = 16'hC000 + 16'(k);
      tokens.delete();
      read_starts.delete();
      make_frame(words, 8'd0, is_write, address, value);
      drive_frame(words, 1);
      @(posedge ring_clk);
      launch_at = $time;
      #(k * core_period_ps + core_period_ps / 3);
      reset_at = $time;
      core_reset_pulse();
      ring_cycles(10);
      responses.delete();

      // nothing reaches the core after the reset
      foreach (tokens[i])
        expect_true(tokens[i].at < reset_at && tokens[i].address == address && tokens[i].data == value,
                    $sformatf("k=%0d: write token after the reset or not requested", k));
      expect_true(tokens.size() <= (is_write ? 1 : 0), $sformatf("k=%0d: %0d tokens", k, tokens.size()));
      expect_true(read_starts.size() <= (is_write ? 0 : 1), $sformatf("k=%0d: %0d reads", k, read_starts.size()));
      foreach (read_starts[i]) expect_true(read_starts[i] == address, $sformatf("k=%0d: read of %h", k, read_starts[i]));

      read(ADDR_ID, settle_gap, in_flight);
      read(ADDR_RING_STATUS, settle_gap, response);
      expect_response(response, 1'b1, ID_VALUE, $sformatf("k=%0d: ID after the reset", k));
      read(ADDR_ID, settle_gap, response);
      status  = response.data;
      was_cut = status[1];
      expect_true(response.status && (status & 16'hFFFD) == ring_status(1, 0, 0, 0),
                  $sformatf("k=%0d: RING_STATUS %h", k, status));
      if (is_write) begin
        expect_true(was_cut || tokens.size() == 1, $sformatf("k=%0d: write neither performed nor cut", k));
      end else begin
        expect_true(( in_flight.status && in_flight.data == reset_value(address) && !was_cut) ||
                    (!in_flight.status && in_flight.data == 16'd0 && was_cut),
                    $sformatf("k=%0d: fetch %b %h with cut %b", k, in_flight.status, in_flight.data, was_cut));
      end
      if ($test$plusargs("verbose")) $display("  k=%0d cut=%b fetch=%b %h tokens=%0d", k, was_cut, in_flight.status, in_flight.data, tokens.size());
      // before the core side can take the request it must be cut, after 4 ring cycles never
      if (k <= 1) expect_true(was_cut, $sformatf("k=%0d: reset before the request arrived, not cut", k));
      if (check_duration() && reset_at - launch_at >= 4 * ring_period_ps)
        expect_true(!was_cut, $sformatf("k=%0d: reset %0d ps after the launch cut the handshake", k, reset_at - launch_at));
      if (was_cut) last_cut = k;
      else if (first_uncut < 0) first_uncut = k;
      write(ADDR_RING_STATUS, 16'h0007);
    end
    $display("  %s: first whole handshake at a reset %0d ps after the launch edge, last cut at %0d ps",
             is_write ? "write" : "read", first_uncut * core_period_ps + core_period_ps / 3,
             last_cut * core_period_ps + core_period_ps / 3);
    end_section();
  endtask

  // A ring reset in each core cycle from the launch edge to past the handshake
  task automatic test_ring_reset_sweep(input bit is_write);
    response_t   response;
    logic [7:0]  words[$];
    logic [7:0]  address;
    logic [15:0] value;
    int          steps;
    int          id_reads;
    begin_section(is_write ? "ring reset in each cycle of a write handshake" :
                             "ring reset in each cycle of a read handshake");
    steps = (6 * ring_period_ps) / core_period_ps + 1;
    for (int k = 0; k <= steps; k++) begin
      address = 8'h60 + 8'(k % 16);
      value   = 16'hA000 + 16'(k);
      tokens.delete();
      read_starts.delete();
      make_frame(words, 8'd0, is_write, address, value);
      drive_frame(words, 1);
      @(posedge ring_clk);
      #(k * core_period_ps + core_period_ps / 3);
      ring_reset_pulse();
      ring_cycles(10);
      responses.delete();

      expect_true(!ring_busy && !cfg_valid, $sformatf("k=%0d: core side not idle", k));
      expect_true(tokens.size() <= (is_write ? 1 : 0), $sformatf("k=%0d: %0d tokens", k, tokens.size()));
      foreach (tokens[i])
        expect_true(tokens[i].address == address && tokens[i].data == value, $sformatf("k=%0d: spurious write", k));
      id_reads = 0;
      foreach (read_starts[i]) begin
        if (read_starts[i] == ADDR_ID) id_reads++;
        else expect_true(!is_write && read_starts[i] == address && i == 0, $sformatf("k=%0d: read of %h", k, read_starts[i]));
      end
      expect_true(id_reads <= 1, $sformatf("k=%0d: %0d reads of ID", k, id_reads));

      read(address, settle_gap, response);
      expect_response(response, 1'b0, 16'd0, $sformatf("k=%0d: first read after ring reset", k));
      read(ADDR_RING_STATUS, settle_gap, response);
      expect_response(response, 1'b1, standin_q[address], $sformatf("k=%0d: read after ring reset", k));
      if (is_write)
        expect_true((standin_q[address] == value) == (tokens.size() == 1), $sformatf("k=%0d: register and tokens", k));
      read(ADDR_ID, settle_gap, response);
      expect_response(response, 1'b1, ring_status(1, 0, 0, 0), $sformatf("k=%0d: RING_STATUS", k));
    end
    end_section();
  endtask

  response_t response_unused;

  // An asynchronous pin can reach the request toggle one edge before the held
  // fields. Forcing the fields across the asserting edge stands for that, and
  // the core side must then neither write nor read anything but ID.
  task automatic test_ring_reset_skew();
    logic [15:0] value;
    begin_section("ring reset reaching the toggle and the held fields at different edges");
    for (int variant = 0; variant < 3; variant++) begin
      for (int n = 0; n < 2 && dut.request_q !== 1'b1; n++) write(8'h34, 16'h0123 + 16'(variant));
      expect_true(dut.request_q === 1'b1, $sformatf("variant %0d: toggle not at 1 before the reset", variant));
      value = standin_q[8'h34];
      ring_cycles(settle_gap);
      tokens.delete();
      read_starts.delete();
      @(negedge ring_clk);
      if (variant != 2) force dut.request_write_q = 1'b1;
      if (variant != 1) force dut.request_addr_q = 8'h34;
      ring_rst_pin_n = 1'b0;
      @(posedge ring_clk);
      #1;
      release dut.request_write_q;
      release dut.request_addr_q;
      #(4 * ring_period_ps);
      ring_rst_pin_n = 1'b1;
      ring_cycles(settle_gap);
      responses.delete();
      expect_true(tokens.size() == 0, $sformatf("variant %0d: %0d writes after the ring reset", variant, tokens.size()));
      foreach (read_starts[i])
        expect_true(read_starts[i] == ADDR_ID && i == 0, $sformatf("variant %0d: read of %h after the ring reset", variant, read_starts[i]));
      expect_true(standin_q[8'h34] == value, $sformatf("variant %0d: register 0x34 changed by the ring reset", variant));
      read(ADDR_ID, settle_gap, response_unused);
    end
    end_section();
  endtask

  // A write launched before a ring reset is performed whole, also when the
  // reset meets the core side's sample of the fields at a slow core clock.
  task automatic test_ring_reset_after_launch(input int core_ps);
    logic [7:0]  words[$];
    logic [7:0]  address;
    logic [15:0] value;
    int          saved;
    begin_section($sformatf("write launched before a ring reset, core clock %0d ps", core_ps));
    saved = core_period_ps;
    set_clocks(core_ps);
    ring_cycles(10);
    for (int k = 0; k < 24; k++) begin
      address = 8'h50 + 8'(k % 8);
      value   = 16'hC000 + 16'(k);
      tokens.delete();
      read_starts.delete();
      make_frame(words, 8'd0, 1'b1, address, value);
      drive_frame(words, 1);
      // the next rising edge launches the write
      @(posedge ring_clk);
      #(k * (ring_period_ps / 8) + 100);
      ring_reset_pulse();
      ring_cycles(settle_gap);
      responses.delete();
      expect_true(tokens.size() == 1, $sformatf("k=%0d: %0d writes", k, tokens.size()));
      foreach (tokens[i])
        expect_true(tokens[i].address == address && tokens[i].data == value,
                    $sformatf("k=%0d: write of %h to %h, expected %h to %h", k, tokens[i].data, tokens[i].address, value, address));
      expect_true(read_starts.size() == 0, $sformatf("k=%0d: %0d reads", k, read_starts.size()));
      // a read on every other round flips the toggle, so both of its values launch
      if (k % 2 == 0) read(ADDR_ID, settle_gap, response_unused);
    end
    set_clocks(saved);
    ring_cycles(10);
    end_section();
  endtask

  // Both resets together set the request to a read of ID, from a request left
  // at a write, as after power-up. The ports cannot show it, since the core
  // reset aligns the core side with any request, so the registers are read.
  task automatic test_both_resets_request();
    begin_section("both resets set the request to a read of ID");
    ring_cycles(settle_gap);
    @(negedge ring_clk);
    force dut.request_q = ~dut.request_q;
    force dut.request_write_q = 1'b1;
    force dut.request_addr_q = 8'h34;
    #1;
    release dut.request_q;
    release dut.request_write_q;
    release dut.request_addr_q;
    fork
      core_reset_pulse();
      ring_reset_pulse();
    join
    ring_cycles(settle_gap);
    expect_true(dut.request_q === 1'b0 && dut.request_write_q === 1'b0 && dut.request_addr_q === ADDR_ID,
                $sformatf("request %b, write %b, address %h after both resets", dut.request_q, dut.request_write_q,
                          dut.request_addr_q));
    responses.delete();
    read(ADDR_ID, settle_gap, response_unused);
    end_section();
  endtask

  // The pin falls just before or just after the edge that ends a write frame
  task automatic test_ring_reset_at_frame_end();
    logic [7:0] words[$];
    begin_section("ring reset at the edge that ends a write frame");
    for (int after = 0; after < 2; after++) begin
      tokens.delete();
      read_starts.delete();
      make_frame(words, 8'd0, 1'b1, 8'h58 + 8'(after), 16'h0E00 + 16'(after));
      drive_frame(words, 1);
      #(after ? ring_period_ps + 200 : ring_period_ps - 201);
      ring_reset_pulse();
      ring_cycles(settle_gap);
      responses.delete();
      expect_true(tokens.size() == after, $sformatf("pin %s the frame end: %0d writes", after ? "after" : "before", tokens.size()));
      expect_true(read_starts.size() == 0, $sformatf("pin %s the frame end: %0d reads", after ? "after" : "before", read_starts.size()));
      read(ADDR_ID, settle_gap, response_unused);
    end
    end_section();
  endtask

  // The reset falls at word w; the input then runs on past the release
  task automatic test_ring_reset_mid_frame();
    logic [7:0] words[$];
    response_t  response;
    begin_section("ring reset in mid-frame");
    for (int w = 0; w < 7; w++) begin
      tokens.delete();
      words = '{8'h00, 8'h80, 8'h70, 8'h12, 8'h34, 8'h00, 8'h80, 8'h71, 8'h56, 8'h78,
                8'h00, 8'h80, 8'h72, 8'h9A, 8'hBC, 8'h00, 8'h80, 8'h72, 8'h11};
      fork
        drive_frame(words, settle_gap);
        begin
          ring_cycles(w + 1);
          #(ring_period_ps / 4);
          ring_reset_pulse();
        end
      join
      @(negedge ring_clk);
      responses.delete();
      expect_true(tokens.size() == 0, $sformatf("word %0d: write performed", w));
      read(ADDR_RING_STATUS, settle_gap, response);
      expect_response(response, 1'b0, 16'd0, $sformatf("word %0d: first read after ring reset", w));
      read(ADDR_ID, settle_gap, response);
      expect_response(response, 1'b1, ring_status(1, 0, 0, 0), $sformatf("word %0d: RING_STATUS", w));
      expect_register(8'h70, reset_value(8'h70), $sformatf("word %0d: register 0x70", w));
      expect_register(8'h72, reset_value(8'h72), $sformatf("word %0d: register 0x72", w));
    end
    // a ring reset while the input runs, released with ring_in_valid high
    tokens.delete();
    fork
      begin
        words = '{8'h00, 8'h80, 8'h73, 8'h11, 8'h11, 8'h00, 8'h80, 8'h73, 8'h22, 8'h22};
        drive_frame(words, 1);
        words = '{8'h00, 8'h80, 8'h74, 8'h33, 8'h33};
        drive_frame(words, settle_gap);
      end
      begin
        ring_cycles(3);
        #(ring_period_ps / 4);
        ring_reset_pulse();
      end
    join
    @(negedge ring_clk);
    responses.delete();
    expect_true(tokens.size() == 1 && tokens[0].address == 8'h74, "only the frame after the idle cycle is taken");
    end_section();
  endtask

  // RUN

  initial begin
    int timeout_us;
    void'($value$plusargs("core_ps=%d", core_period_ps));
    void'($value$plusargs("ring_ps=%d", ring_period_ps));
    void'($value$plusargs("phase_ps=%d", ring_phase_ps));
    void'($value$plusargs("metastable_ps=%d", metastable_window_ps));
    void'($value$plusargs("slow_core_ps=%d", slow_core_ps));
    timeout_us = 20000;
    set_clocks(core_period_ps);
    $display("dfe_ring_tb: core_clk %0d ps, ring_clk %0d ps, ring phase %0d ps, NUM_REGIONS %0d",
             core_period_ps, ring_period_ps, ring_phase_ps, NUM_REGIONS);

    fork
      forever begin
        #(core_period_ps / 2) core_clk = 1'b1;
        #(core_period_ps - core_period_ps / 2) core_clk = 1'b0;
      end
      begin
        #(ring_phase_ps);
        forever begin
          #(ring_period_ps / 2) ring_clk = 1'b1;
          #(ring_period_ps - ring_period_ps / 2) ring_clk = 1'b0;
        end
      end
      begin
        #(longint'(timeout_us) * 1000000);
        fail("time-out");
        $display("dfe_ring_tb: %0d passed, %0d failed", sections_passed, sections_failed + 1);
        $finish;
      end
    join_none

    // both resets for the minimum lengths, the ring released first
    #(ring_phase_ps + 60000);
    ring_rst_pin_n = 1'b1;
    #(20000);
    core_rst_pin_n = 1'b1;
    ring_cycles(10);

    test_reset_and_id();
    test_other_nodes();
    test_write_read();
    test_write_group();
    test_read_spacing();
    test_dropped_in_reset();
    test_dropped_busy();
    test_cut_against_clear();
    test_ring_reset_slow_core();
    test_core_reset_mid_read();
    test_frame_error();
    test_ring_status_clear();
    test_core_status();
    test_core_reset_sweep(1'b0);
    test_core_reset_sweep(1'b1);
    test_ring_reset_sweep(1'b0);
    test_ring_reset_sweep(1'b1);
    test_ring_reset_mid_frame();
    test_ring_reset_skew();
    test_ring_reset_after_launch(core_period_ps);
    test_ring_reset_after_launch(5000);
    test_ring_reset_at_frame_end();
    test_both_resets_request();

    $display("dfe_ring_tb: longest handshake at rated clocks %0d ring cycles, %0d metastable samples",
             handshake_longest, metastable_events);
    if (errors != 0 && sections_failed == 0) sections_failed++;
    $display("dfe_ring_tb: %0d passed, %0d failed", sections_passed, sections_failed);
    if (sections_failed != 0) $error("dfe_ring_tb failed");
    $finish;
  end

endmodule
