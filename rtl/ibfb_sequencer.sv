// Marker check, bunch framing, run control and the static MAC and bank schedule.
module ibfb_sequencer #(
  parameter int MODES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rev_marker,
  input  logic             enable,
  input  logic [10:0]      phase,
  input  logic             phase_write,

  output logic [5:0]       slice_number,     // slice that the input register loads next
  output logic             reframe,          // the slice in the input register is slice 0
  output logic             narrow,

  output logic             bank_write,
  output logic [MODES-1:0] bank_select,
  output logic [7:0]       bank_address,

  output logic             operation_load,
  output logic [2:0]       operation_mode,
  output logic [2:0]       operation_tap,
  output logic             first_bunch,
  output logic [2:0]       depth,

  output logic             gain_load,
  output logic             inverse_start,
  output logic             kick_enable,

  output logic             commit_window,
  output logic             running,
  output logic             locked,
  output logic             marker_error_event,
  output logic             marker_missing_event
);

  // Each schedule step is decoded in the cycle that its edge closes, from the
  // slot position of the slice loaded at that edge (edge e is position e + 31).
  localparam int OFFSET = 31;
  localparam int PRECOMPUTE = 4 + ((MODES > 4) ? MODES : 4);
  localparam logic [5:0] EDGE_3 = 6'(OFFSET + 3);
  localparam logic [5:0] EDGE_4 = 6'(OFFSET + 4);
  localparam logic [5:0] READ_EDGE = 6'(OFFSET + PRECOMPUTE - 4);
  localparam logic [5:0] PRECOMPUTE_EDGE = 6'(OFFSET + PRECOMPUTE - 1);
  localparam logic [5:0] TURN_EDGE = 6'(OFFSET + MODES + 3);
  localparam logic [5:0] INVERSE_EDGE = 6'(OFFSET + MODES + 6);
  localparam logic [2:0] LAST_MODE = 3'(MODES - 1);

  logic [10:0] phase_copy;                   // PHASE as the framing sees it
  logic        phase_copy_write;
  logic        marker_input;
  logic [10:0] marker_count;                 // edges since the last captured or expected marker
  logic [10:0] frame_count;                  // edges from the next edge to slice 0 of bunch 0
  logic [5:0]  slice;
  logic [4:0]  bunch;
  logic        waiting;                      // run started, its first bunch not yet begun
  logic        bunch_in_run;
  logic        set_in_use;
  logic        kick_armed;
  logic [2:0]  turn_index;
  logic        read_active;
  logic [2:0]  read_mode;
  logic [2:0]  read_tap;
  logic [4:0]  read_bunch;

  logic        expected;
  logic        run_continues;
  logic        run_start;
  logic        run_next;
  logic        phase_low;
  logic        realign;
  logic [10:0] frame_count_next;
  logic        new_slot;
  logic [5:0]  slice_next;
  logic [4:0]  bunch_next;
  logic        waiting_next;
  logic        set_used;
  logic        turn_end;

  // PHASE COPY
  // The port's PHASE register stands by its pins at the west end, so the
  // framing reads a copy, loaded one edge later together with the write strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_copy <= '0;
      phase_copy_write <= 1'b0;
    end else begin
      phase_copy <= phase;
      phase_copy_write <= phase_write;
    end
  end

  // MARKER CHECK
  // The count never exceeds 1536, which is the only value with bits 10 and 9 set
  assign expected = marker_count[10] & marker_count[9];
  assign marker_error_event = locked & marker_input & ~expected;
  assign marker_missing_event = locked & ~marker_input & expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_input <= 1'b0;
      marker_count <= '0;
      locked <= 1'b0;
    end else begin
      marker_input <= rev_marker;
      marker_count <= (marker_input | expected) ? 11'd1 : marker_count + 11'd1;
      locked <= locked | marker_input;
    end
  end

  // RUN CONTROL
  assign run_continues = running & enable & ~phase_copy_write & ~marker_error_event;
  assign run_start = enable & marker_input & ~run_continues;
  assign run_next = run_start | run_continues;

  // FRAMING
  // A captured marker puts slice 0 of bunch 0 PHASE edges after it. The
  // position registers hold the slice that the closing edge loads, and the
  // marker is seen an edge late, so a PHASE below 3 realigns them at once
  // and a larger one through the frame count.
  assign phase_low = (phase_copy[10:1] == '0);
  assign realign = marker_input ? (phase_low | (phase_copy == 11'd2)) : (frame_count == 11'd1);
  assign new_slot = realign | (slice == 6'd47);

  always_comb begin
    if (marker_input) begin
      frame_count_next = phase_low ? phase_copy + 11'd1534 : phase_copy - 11'd2;
    end else if (frame_count == '0) begin
      frame_count_next = 11'd1535;
    end else begin
      frame_count_next = frame_count - 11'd1;
    end
  end

  always_comb begin
    if (realign) begin
      slice_next = marker_input ? 6'd2 - 6'(phase_copy[1:0]) : '0;
      bunch_next = '0;
    end else if (slice == 6'd47) begin
      slice_next = '0;
      bunch_next = bunch + 5'd1;
    end else begin
      slice_next = slice + 6'd1;
      bunch_next = bunch;
    end
  end

  assign waiting_next = run_next & ~realign & (run_start | waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      slice <= '0;
      bunch <= '0;
      running <= 1'b0;
      waiting <= 1'b0;
      bunch_in_run <= 1'b0;
      first_bunch <= 1'b0;
    end else begin
      frame_count <= frame_count_next;
      slice <= slice_next;
      bunch <= bunch_next;
      running <= run_next;
      waiting <= waiting_next;
      if (new_slot) begin
        bunch_in_run <= run_next & ~waiting_next;
        first_bunch <= run_next & realign & (run_start | waiting);
      end else begin
        bunch_in_run <= bunch_in_run & run_continues;
      end
    end
  end

  // FORWARD TRANSFORM
  // Slice 0 needs no twiddle, so only the slice after a PHASE 0 marker is corrected
  assign reframe = marker_input & phase_low & ~phase_copy[0];
  assign narrow = (slice == EDGE_3);

  always_comb begin
    slice_number = slice;
    if (marker_input & phase_low) begin
      slice_number = phase_copy[0] ? 6'd0 : 6'd1;
    end
  end

  // HISTORY DEPTH AND TURN INDEX
  assign turn_end = (slice == TURN_EDGE) & (bunch == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
      turn_index <= '0;
    end else begin
      if (!run_continues) begin
        depth <= '0;
      end else if (turn_end & bunch_in_run & (depth != 3'd7)) begin
        depth <= depth + 3'd1;
      end
      // Stepped with the last write of a turn, so the reads that follow
      // address the rows of the next turn's bunch 0
      if ((slice == EDGE_4) & (bunch == 5'd31)) begin
        turn_index <= turn_index + 3'd1;
      end
    end
  end

  // COMMIT WINDOW
  assign set_used = set_in_use | (bunch_in_run & (slice == EDGE_4));
  assign commit_window = ~run_continues | ~set_used | turn_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_in_use <= 1'b0;
    end else begin
      set_in_use <= run_continues & set_used;
    end
  end

  // BANK SCHEDULE
  // One write at SRAM edge 5, then seven reads a mode for the next bunch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_mode <= '0;
      read_tap <= '0;
      read_bunch <= '0;
    end else if (slice == READ_EDGE) begin
      read_active <= 1'b1;
      read_mode <= '0;
      read_tap <= 3'd1;
      read_bunch <= bunch + 5'd1;
    end else if (read_active) begin
      if (read_tap == 3'd7) begin
        read_active <= (read_mode != LAST_MODE);
        read_mode <= read_mode + 3'd1;
        read_tap <= 3'd1;
      end else begin
        read_tap <= read_tap + 3'd1;
      end
    end
  end

  assign bank_write = (slice == EDGE_4);

  always_comb begin
    for (int m = 0; m < MODES; m++) begin
      bank_select[m] = bank_write | (read_active & (read_mode == 3'(m)));
    end
    if (bank_write) begin
      bank_address = {turn_index, bunch};
    end else begin
      bank_address = {turn_index - read_tap, read_bunch};
    end
  end

  // MAC SCHEDULE
  // Tap 0 of every mode first, then taps 1 to 7 of the next bunch mode by mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_load <= 1'b0;
      operation_mode <= '0;
      operation_tap <= '0;
    end else if (slice == EDGE_3) begin
      operation_load <= 1'b1;
      operation_mode <= '0;
      operation_tap <= '0;
    end else if (slice == PRECOMPUTE_EDGE) begin
      operation_load <= 1'b1;
      operation_mode <= '0;
      operation_tap <= 3'd1;
    end else if (operation_load) begin
      if (operation_tap == 3'd0) begin
        operation_load <= (operation_mode != LAST_MODE);
        operation_mode <= operation_mode + 3'd1;
      end else if (operation_tap == 3'd7) begin
        operation_load <= (operation_mode != LAST_MODE);
        operation_mode <= operation_mode + 3'd1;
        operation_tap <= 3'd1;
      end else begin
        operation_tap <= operation_tap + 3'd1;
      end
    end
  end

  // KICK WINDOWS
  // The inverse pipeline starts with the twiddles of kick slice 0 at edge
  // 6 + MODES. The bunch is armed then and must still be in the run in the
  // cycle before its first kick slice loads.
  assign gain_load = (slice == EDGE_4);
  assign inverse_start = (slice == INVERSE_EDGE);
  assign kick_enable = kick_armed & run_continues;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_armed <= 1'b0;
    end else if (inverse_start) begin
      kick_armed <= bunch_in_run & run_continues;
    end else begin
      kick_armed <= kick_enable;
    end
  end

  // SCHEDULE CHECKS
  // Only once the run has used the active set is the framing steady; before
  // that a relock may cut a schedule of the old framing short. The checks
  // sample the reset but build no logic.
  a_bank_single_access : assert property (@(posedge clk) disable iff (!rst_n)
    !(set_in_use & bank_write & read_active));

  a_mac_tap_sequence : assert property (@(posedge clk) disable iff (!rst_n)
    !(set_in_use & (slice == PRECOMPUTE_EDGE) & operation_load & (operation_tap == 3'd0) & (operation_mode != LAST_MODE)));

  a_mac_precompute_sequence : assert property (@(posedge clk) disable iff (!rst_n)
    !(set_in_use & (slice == EDGE_3) & operation_load & (operation_tap != 3'd0) & ((operation_tap != 3'd7) | (operation_mode != LAST_MODE))));

endmodule
