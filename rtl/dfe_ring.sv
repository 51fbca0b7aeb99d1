// Register ring node and the crossing between ring_clk and core_clk.
module dfe_ring #(
  parameter int NUM_REGIONS = 6
) (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [15:0] read_data,
  input  logic [31:0] group_count_e1,
  input  logic        delay_error,
  output logic        ring_busy
);

  localparam logic [7:0]  ADDR_ID               = 8'h00;
  localparam logic [7:0]  ADDR_RING_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_CORE_STATUS      = 8'h02;
  localparam logic [7:0]  ADDR_WRITE_GROUP_LOW  = 8'h05;
  localparam logic [7:0]  ADDR_WRITE_GROUP_HIGH = 8'h06;
  localparam logic [15:0] ID_VALUE              = 16'hDF00 + 16'(NUM_REGIONS);

  // Core side steps, counted from the edge that takes the request
  localparam logic [3:0] STEP_ISSUE      = 4'd3;  // cfg_valid rises 3 cycles after ring_busy
  localparam logic [3:0] STEP_WRITE_DONE = 4'd4;
  localparam logic [3:0] STEP_WRITE_IDLE = 4'd6;
  localparam logic [3:0] STEP_READ_DONE  = 4'd7;  // read_data taken 4 cycles after the address
  localparam logic [3:0] STEP_READ_IDLE  = 4'd9;

  // Worst case at 941 ps and 10 ns, from the ring edge that launches a
  // request: the core side takes it within 4 core cycles (one of them for a
  // metastable first stage) and toggles the acknowledge 7 cycles later on a
  // read, 4 on a write, so by 10.4 ns. The toggle crosses in two ring edges
  // and the ring side acts on the third, so the result is registered within
  // 4 ring cycles (40 ns). This bound holds for core periods up to about
  // 1.7 ns.

  logic        request_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [15:0] request_wdata_q;
  logic        request_sync;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic        core_ready_q;
  logic        core_ready_sync;
  logic        busy_q;
  logic        core_busy_sync;
  logic [15:0] core_fetch_q;

  dfe_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  dfe_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  dfe_sync u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready_q),
    .q   (core_ready_sync)
  );

  dfe_sync u_core_busy_sync (
    .clk (ring_clk),
    .d   (busy_q),
    .q   (core_busy_sync)
  );

  // RING SIDE

  logic        armed_q;          // ring_in_valid seen low since the reset
  logic [2:0]  word_count_q;     // 6 stands for six words or more
  logic        for_node_q;       // request frame with hop count zero
  logic        frame_write_q;
  logic [7:0]  frame_addr_q;
  logic [15:0] frame_wdata_q;
  logic        return_ok_q;      // status given in word 1, kept for the data words
  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic        dropped_q;
  logic        cut_q;
  logic        frame_error_q;
  logic        pending_q;        // handshake launched and not yet ended
  logic        fetch_pending_q;  // the last fetch waits for that handshake
  logic        fetch_ok_q;
  logic [15:0] fetch_data_q;

  logic        word_valid;
  logic        frame_end;
  logic        request_here;
  logic        read_here;
  logic        complete;
  logic        cut;
  logic        busy;
  logic        fetch_complete;
  logic        status_now;
  logic        frame_done;
  logic        frame_bad;
  logic        status_access;
  logic        status_read;
  logic        core_access;
  logic        launch;
  logic        drop;
  logic [3:0]  ring_status;
  logic [2:0]  status_clear;
  logic [7:0]  out_word;

  assign word_valid   = armed_q & ring_in_valid;
  assign frame_end    = ~ring_in_valid & (word_count_q != 3'd0);
  assign request_here = for_node_q & ~ring_in_data[6];
  assign read_here    = for_node_q & ~frame_write_q;

  // A ring reset forgets a handshake in flight while the core side finishes
  // it. Until the acknowledge matches the request and the core side is idle,
  // the ring side launches nothing.
  assign complete       = pending_q & core_ready_sync & (acknowledge_sync == request_q);
  assign cut            = pending_q & ~core_ready_sync;
  assign busy           = pending_q ? ~complete : (acknowledge_sync != request_q) | core_busy_sync;
  assign fetch_complete = complete & fetch_pending_q;
  assign status_now     = fetch_ok_q | fetch_complete;

  // Frame outcome
  assign frame_done    = frame_end & for_node_q & (word_count_q == 3'd5);
  assign frame_bad     = frame_end & for_node_q & (word_count_q != 3'd5);
  assign status_access = frame_done & (frame_addr_q == ADDR_RING_STATUS);
  assign status_read   = status_access & ~frame_write_q;
  assign core_access   = frame_done & (frame_addr_q != ADDR_RING_STATUS);
  assign launch        = core_access & core_ready_sync & ~busy;
  assign drop          = core_access & ~launch;
  assign ring_status   = {core_ready_sync, frame_error_q, cut_q, dropped_q};
  assign status_clear  = (status_access & frame_write_q) ? frame_wdata_q[2:0] : 3'd0;

  // Forwarded word
  always_comb begin
    out_word = ring_in_data;
    unique case (word_count_q)
      3'd0: out_word = ring_in_data - {7'd0, ring_in_data != 8'd0};
      3'd1: begin
        if (request_here) begin
          out_word[6] = 1'b1;
          if (!ring_in_data[7]) out_word[5] = status_now;
        end
      end
      3'd3: if (read_here) out_word = return_ok_q ? fetch_data_q[15:8] : 8'd0;
      3'd4: if (read_here) out_word = return_ok_q ? fetch_data_q[7:0] : 8'd0;
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      armed_q      <= 1'b0;
      word_count_q <= 3'd0;
      out_valid_q  <= 1'b0;
      out_data_q   <= 8'd0;
    end else begin
      if (!ring_in_valid) armed_q <= 1'b1;
      if (word_valid) word_count_q <= (word_count_q == 3'd6) ? 3'd6 : word_count_q + 3'd1;
      else word_count_q <= 3'd0;
      out_valid_q <= word_valid;
      out_data_q  <= word_valid ? out_word : 8'd0;
    end
  end

  // Frame fields, each written before it is used
  always_ff @(posedge ring_clk) begin
    if (word_valid) begin
      unique case (word_count_q)
        3'd0: for_node_q <= (ring_in_data == 8'd0);
        3'd1: begin
          for_node_q    <= request_here;
          frame_write_q <= ring_in_data[7];
          return_ok_q   <= status_now;
        end
        3'd2: frame_addr_q        <= ring_in_data;
        3'd3: frame_wdata_q[15:8] <= ring_in_data;
        3'd4: frame_wdata_q[7:0]  <= ring_in_data;
        default: ;
      endcase
    end
  end

  // RING_STATUS, set wins over clear
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      dropped_q     <= 1'b0;
      cut_q         <= 1'b0;
      frame_error_q <= 1'b0;
    end else begin
      dropped_q     <= (dropped_q & ~status_clear[0]) | drop;
      cut_q         <= (cut_q & ~status_clear[1]) | cut;
      frame_error_q <= (frame_error_q & ~status_clear[2]) | frame_bad;
    end
  end

  // Handshake and fetch; a newer access always takes the fetch over
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      pending_q       <= 1'b0;
      fetch_pending_q <= 1'b0;
      fetch_ok_q      <= 1'b0;
    end else begin
      if (complete || cut) begin
        pending_q       <= 1'b0;
        fetch_pending_q <= 1'b0;
      end
      if (fetch_complete) fetch_ok_q <= 1'b1;
      if (launch) begin
        pending_q <= 1'b1;
        if (!frame_write_q) begin
          fetch_pending_q <= 1'b1;
          fetch_ok_q      <= 1'b0;
        end
      end
      if (status_read || (drop && !frame_write_q)) begin
        fetch_pending_q <= 1'b0;
        fetch_ok_q      <= status_read;
      end
    end
  end

  // core_fetch_q has been stable since the acknowledge toggled
  always_ff @(posedge ring_clk) begin
    if (status_read) fetch_data_q <= {12'd0, ring_status};
    else if (fetch_complete) fetch_data_q <= core_fetch_q;
  end

  // The core side samples the request fields after the toggle, so a ring
  // reset must change neither. The fields load only at a launch, and the reset
  // pin only keeps the toggle from flipping at the asserting edge, a decision
  // of one flop. A handshake in flight is then finished whole by the core side.
  // The request takes its reset value, a read of ID, from a register and only
  // while the core side is in reset as well, where nothing samples it.
  logic request_reset_q;

  always_ff @(posedge ring_clk) begin
    request_reset_q <= ~ring_reset_n & ~core_ready_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (request_reset_q) begin
      request_q <= 1'b0;
    end else if (launch && ring_reset_n) begin
      request_q <= ~request_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_reset_q) begin
      request_write_q <= 1'b0;
      request_addr_q  <= ADDR_ID;
    end else if (launch) begin
      request_write_q <= frame_write_q;
      request_addr_q  <= frame_addr_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) request_wdata_q <= frame_wdata_q;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // CORE SIDE

  logic        seen_q;
  logic [3:0]  step_q;
  logic        access_write_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic        delay_error_q;
  logic [31:0] write_group_q;

  logic        start;
  logic        write_done;
  logic        read_done;
  logic        token;
  logic        core_status_clear;
  logic [15:0] fetch_value;

  assign start      = core_reset_n & (step_q == 4'd0) & (request_sync != seen_q);
  assign write_done = access_write_q & (step_q == STEP_WRITE_DONE);
  assign read_done  = ~access_write_q & (step_q == STEP_READ_DONE);
  assign token      = cfg_valid_q & cfg_write_q;

  // Tracked through a core reset, so that nothing is pending at release. The
  // last request that the ring side can launch before it sees core_ready fall
  // lands here within 37 ns of the reset, inside the minimum of 40 ns.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || start) seen_q <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      step_q       <= 4'd0;
      busy_q       <= 1'b0;
      cfg_valid_q  <= 1'b0;
      cfg_write_q  <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
      if (start) begin
        step_q <= 4'd1;
        busy_q <= 1'b1;
      end else if (step_q != 4'd0) begin
        step_q <= step_q + 4'd1;
      end
      if (step_q == STEP_ISSUE) begin
        cfg_valid_q <= 1'b1;
        cfg_write_q <= access_write_q;
      end
      if (write_done || read_done) begin
        cfg_valid_q <= 1'b0;
        cfg_write_q <= 1'b0;
      end
      if (step_q == (access_write_q ? STEP_WRITE_IDLE : STEP_READ_IDLE)) begin
        step_q <= 4'd0;
        busy_q <= 1'b0;
      end
    end
  end

  // request_* have been stable since the toggle, two core edges ago or more
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_write_q <= request_write_q;
      cfg_addr_q     <= request_addr_q;
      cfg_wdata_q    <= request_wdata_q;
    end
  end

  // The acknowledge is held through a core reset. A change there could reach
  // the ring side ahead of core_ready and pass for a completed access, so it
  // only realigns with seen_q once the reset is released, by which time the
  // ring side has ended the handshake as cut.
  always_ff @(posedge core_clk) begin
    if (core_reset_n && (step_q == 4'd0 || write_done || read_done)) acknowledge_q <= seen_q;
  end

  // Local registers and fetch
  always_comb begin
    unique case (cfg_addr_q)
      ADDR_ID:               fetch_value = ID_VALUE;
      ADDR_CORE_STATUS:      fetch_value = {15'd0, delay_error_q};
      ADDR_WRITE_GROUP_LOW:  fetch_value = write_group_q[15:0];
      ADDR_WRITE_GROUP_HIGH: fetch_value = write_group_q[31:16];
      default:               fetch_value = read_data;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (read_done) core_fetch_q <= fetch_value;
  end

  // A delay error in the cycle of the clear stays set
  assign core_status_clear = token & (cfg_addr_q == ADDR_CORE_STATUS) & cfg_wdata_q[0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      delay_error_q <= 1'b0;
    end else begin
      delay_error_q <= (delay_error_q & ~core_status_clear) | delay_error;
    end
  end

  // The write group's gate opens for a write and, from a register, in reset
  logic gate_reset_q;
  logic write_group_clk;

  always_ff @(posedge core_clk) begin
    gate_reset_q <= ~core_reset_n;
  end

  dfe_clock_gate u_gate_write_group (
    .clk         (core_clk),
    .enable      (gate_reset_q | token),
    .test_enable (scan_en),
    .gated_clk   (write_group_clk)
  );

  always_ff @(posedge write_group_clk) begin
    if (!core_reset_n) begin
      write_group_q <= 32'd0;
    end else if (token) begin
      write_group_q <= group_count_e1;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;
  assign ring_busy = busy_q;

endmodule
