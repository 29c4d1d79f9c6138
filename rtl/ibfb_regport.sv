// Register port with the host handshake, the crossing to clk and the core registers.
module ibfb_regport #(
  parameter int MODES = 4
) (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        core_copy_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,          // bits 31:28 and 15:12 belong to no field
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        shadow_clear,
  output logic        shadow_write,
  output logic [7:0]  shadow_address,
  output logic [31:0] shadow_write_data,
  input  logic [31:0] shadow_read_data,   // bits 31:28 and 15:12 are always zero
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        enable,
  output logic [10:0] phase,
  output logic        phase_write,
  output logic        commit_copy,
  input  logic        commit_window,
  input  logic        running,
  input  logic        locked,
  input  logic [2:0]  depth,
  input  logic        marker_error_event,
  input  logic        marker_missing_event
);

  localparam logic [7:0] CONTROL_ADDRESS = 8'h40;
  localparam logic [7:0] PHASE_ADDRESS   = 8'h41;
  localparam logic [7:0] COMMIT_ADDRESS  = 8'h43;
  localparam logic [7:0] STATUS_ADDRESS  = 8'h48;
  localparam logic [7:0] INFO_ADDRESS    = 8'h4F;

  // PORT RESET DELAY

  // Only the first flop is reset. The shadow set must be cleared after a
  // COMMIT in flight has seen the request level fall, so the clear starts at
  // the third edge after the port reset asserts and not at once.
  logic       reset_released;
  logic [1:0] reset_delay;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reset_released <= 1'b0;
    end else begin
      reset_released <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    reset_delay <= {reset_delay[0], reset_released};
  end

  assign shadow_clear = ~reset_delay[1];

  // HOST HANDSHAKE

  logic        capture;             // access accepted, word loads next
  logic        local_busy;          // shadow or unmapped access
  logic        request;             // request level to clk
  logic        acknowledge_sync;
  logic        forward_address;
  logic        accept;
  logic        acknowledge_rise;
  logic [23:0] read_value;
  logic [23:0] read_hold;           // reg_rdata bits 27:16 and 11:0
  logic [10:0] core_read_data;
  logic        held_clk;
  logic [7:0]  held_address;
  logic        held_write;
  logic [23:0] held_data;           // reg_wdata bits 27:16 and 11:0

  assign forward_address = reg_addr == CONTROL_ADDRESS
                         | reg_addr == PHASE_ADDRESS
                         | reg_addr == COMMIT_ADDRESS
                         | reg_addr == STATUS_ADDRESS
                         | reg_addr == INFO_ADDRESS;

  // The core reset copy asserts asynchronously, so it is sampled here only as
  // a condition and never resets the port's own state.
  assign accept = reg_req
                & ~capture
                & ~local_busy
                & ~request
                & ~reg_ack
                & ~shadow_clear
                & core_copy_rst_n;

  // The synchronized core acknowledge also keeps reg_ack high after reg_req
  // falls, until the core has returned to idle. The next access then always
  // starts from an idle handshake.
  assign acknowledge_rise = core_copy_rst_n & (local_busy | acknowledge_sync);

  assign read_value = held_write       ? '0
                    : local_busy       ? {shadow_read_data[27:16], shadow_read_data[11:0]}
                    : {13'd0, core_read_data};

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      capture    <= 1'b0;
      local_busy <= 1'b0;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
      read_hold  <= '0;
    end else begin
      capture    <= accept;
      local_busy <= capture & ~forward_address;
      request    <= (capture & forward_address) | (request & ~acknowledge_sync);
      reg_ack    <= (reg_ack & reg_req) | acknowledge_rise;

      if (acknowledge_rise) begin
        read_hold <= read_value;
      end else if (!reg_req) begin
        read_hold <= '0;
      end
    end
  end

  assign reg_rdata = {4'd0, read_hold[23:12], 4'd0, read_hold[11:0]};

  // HELD REQUEST WORD

  // Left without reset so that a port reset cannot change the word while the
  // core may still sample it behind the falling request level.
  ibfb_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= reg_addr;
    held_write   <= reg_we;
    held_data    <= {reg_wdata[27:16], reg_wdata[11:0]};
  end

  assign shadow_write      = local_busy & held_write;
  assign shadow_address    = held_address;
  assign shadow_write_data = {4'd0, held_data[23:12], 4'd0, held_data[11:0]};

  // CROSSINGS

  logic request_sync;
  logic core_acknowledge;

  ibfb_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  ibfb_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // CORE ACCESS

  logic commit_wait;
  logic commit_pending;
  logic access_start;
  logic write_start;
  logic control_write;
  logic phase_store;
  logic commit_start;
  logic status_write;

  assign access_start = request_sync & ~core_acknowledge & ~commit_wait;
  assign write_start  = access_start & held_write;

  // Only the five core registers are forwarded, and their low address
  // nibbles already tell them apart.
  assign control_write = write_start & (held_address[3:0] == CONTROL_ADDRESS[3:0]);
  assign phase_store   = write_start & (held_address[3:0] == PHASE_ADDRESS[3:0]);
  assign commit_start  = write_start & (held_address[3:0] == COMMIT_ADDRESS[3:0]) & held_data[0];
  assign status_write  = write_start & (held_address[3:0] == STATUS_ADDRESS[3:0]);

  // A falling request cancels a waiting COMMIT before its copy.
  assign commit_pending = commit_wait & request_sync;
  assign commit_copy    = commit_pending & commit_window;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
      commit_wait      <= 1'b0;
    end else begin
      core_acknowledge <= (core_acknowledge & request_sync) | (access_start & ~commit_start) | commit_copy;
      commit_wait      <= commit_start | (commit_pending & ~commit_window);
    end
  end

  // CORE REGISTERS

  logic marker_error;
  logic marker_missing;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable         <= 1'b0;
      phase          <= '0;
      phase_write    <= 1'b0;
      marker_error   <= 1'b0;
      marker_missing <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= held_data[0];
      end

      // Values 1536 to 2047 are stored less 1536
      if (phase_store) begin
        phase <= (held_data[10:9] == 2'b11) ? {2'b00, held_data[8:0]} : held_data[10:0];
      end

      phase_write    <= phase_store;
      marker_error   <= marker_error_event   | (marker_error   & ~(status_write & held_data[1]));
      marker_missing <= marker_missing_event | (marker_missing & ~(status_write & held_data[2]));
    end
  end

  // CORE READ DATA

  // No reset: the port may sample this word at the edge at which a core reset
  // asserts, and the value of the finished access must then still stand.
  logic [10:0] core_read_value;

  always_comb begin
    case (held_address[3:0])
      CONTROL_ADDRESS[3:0]: core_read_value = {10'd0, enable};
      PHASE_ADDRESS[3:0]:   core_read_value = phase;
      STATUS_ADDRESS[3:0]:  core_read_value = {4'd0, depth, locked, marker_missing, marker_error, running};
      INFO_ADDRESS[3:0]:    core_read_value = {8'd0, 3'(MODES)};
      default:              core_read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      core_read_data <= core_read_value;
    end
  end

endmodule
