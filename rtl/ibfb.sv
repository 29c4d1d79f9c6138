// Intra-bunch mode feedback processor of one transverse plane.
module ibfb #(
  parameter int MODES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] slice_data,
  input  logic        rev_marker,
  output logic [13:0] kick_data,
  output logic        kick_valid,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,             // the chains are stitched in the layout
  output logic [7:0]  scan_out
);

  logic                  core_rst_n;
  logic                  port_rst_n;
  logic                  core_copy_rst_n;

  logic                  shadow_clear;
  logic                  shadow_write;
  logic [7:0]            shadow_address;
  logic [31:0]           shadow_write_data;
  logic [31:0]           shadow_read_data;

  logic                  enable;
  logic [10:0]           phase;
  logic                  phase_write;
  logic                  commit_copy;
  logic                  commit_window;
  logic                  running;
  logic                  locked;
  logic [2:0]            depth;
  logic                  marker_error_event;
  logic                  marker_missing_event;
  logic [MODES*8*24-1:0] active_coefficients;
  logic [4:0]            active_gain;

  logic [5:0]            slice_number;
  logic                  reframe;
  logic                  narrow;
  logic                  bank_write;
  logic [MODES-1:0]      bank_select;
  logic [7:0]            bank_address;
  logic                  operation_load;
  logic [2:0]            operation_mode;
  logic [2:0]            operation_tap;
  logic                  first_bunch;
  logic                  gain_load;
  logic                  inverse_start;
  logic                  kick_enable;

  logic [MODES*32-1:0]   current_amplitude;
  logic [MODES*32-1:0]   history_amplitude;
  logic signed [15:0]    filtered_real;
  logic signed [15:0]    filtered_imag;
  logic [MODES-1:0]      filtered_load;

  assign scan_out = '0;

  // RESETS
  ibfb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ibfb_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  ibfb_reset_sync u_core_reset_copy (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_copy_rst_n)
  );

  // REGISTER PORT
  ibfb_regport #(
    .MODES (MODES)
  ) u_regport (
    .reg_clk              (reg_clk),
    .port_rst_n           (port_rst_n),
    .core_copy_rst_n      (core_copy_rst_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .shadow_clear         (shadow_clear),
    .shadow_write         (shadow_write),
    .shadow_address       (shadow_address),
    .shadow_write_data    (shadow_write_data),
    .shadow_read_data     (shadow_read_data),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .enable               (enable),
    .phase                (phase),
    .phase_write          (phase_write),
    .commit_copy          (commit_copy),
    .commit_window        (commit_window),
    .running              (running),
    .locked               (locked),
    .depth                (depth),
    .marker_error_event   (marker_error_event),
    .marker_missing_event (marker_missing_event)
  );

  ibfb_coeffs #(
    .MODES (MODES)
  ) u_coeffs (
    .reg_clk             (reg_clk),
    .scan_en             (scan_en),
    .shadow_clear        (shadow_clear),
    .shadow_write        (shadow_write),
    .shadow_address      (shadow_address),
    .shadow_write_data   (shadow_write_data),
    .shadow_read_data    (shadow_read_data),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .commit_copy         (commit_copy),
    .active_coefficients (active_coefficients),
    .active_gain         (active_gain)
  );

  // SEQUENCER
  ibfb_sequencer #(
    .MODES (MODES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rev_marker           (rev_marker),
    .enable               (enable),
    .phase                (phase),
    .phase_write          (phase_write),
    .slice_number         (slice_number),
    .reframe              (reframe),
    .narrow               (narrow),
    .bank_write           (bank_write),
    .bank_select          (bank_select),
    .bank_address         (bank_address),
    .operation_load       (operation_load),
    .operation_mode       (operation_mode),
    .operation_tap        (operation_tap),
    .first_bunch          (first_bunch),
    .depth                (depth),
    .gain_load            (gain_load),
    .inverse_start        (inverse_start),
    .kick_enable          (kick_enable),
    .commit_window        (commit_window),
    .running              (running),
    .locked               (locked),
    .marker_error_event   (marker_error_event),
    .marker_missing_event (marker_missing_event)
  );

  // FORWARD TRANSFORM
  ibfb_forward #(
    .MODES (MODES)
  ) u_forward (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slice_data   (slice_data),
    .slice_number (slice_number),
    .reframe      (reframe),
    .narrow       (narrow),
    .amplitude    (current_amplitude)
  );

  // HISTORY BANKS
  // The mode 0 amplitude is real, so bank 0 stores only its lower half
  for (genvar m = 0; m < MODES; m++) begin : gen_bank
    localparam int WIDTH = (m == 0) ? 16 : 32;

    logic [WIDTH-1:0] read_data;

    ibfb_bank #(
      .WIDTH (WIDTH)
    ) u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_mode  (scan_mode),
      .select     (bank_select[m]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (current_amplitude[m*32 +: WIDTH]),
      .read_data  (read_data)
    );

    assign history_amplitude[m*32 +: 32] = 32'(read_data);
  end

  // MULTIPLY-ACCUMULATE
  ibfb_mac #(
    .MODES (MODES)
  ) u_mac (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .operation_load    (operation_load),
    .operation_mode    (operation_mode),
    .operation_tap     (operation_tap),
    .first_bunch       (first_bunch),
    .depth             (depth),
    .current_amplitude (current_amplitude),
    .history_amplitude (history_amplitude),
    .coefficients      (active_coefficients),
    .filtered_real     (filtered_real),
    .filtered_imag     (filtered_imag),
    .filtered_load     (filtered_load)
  );

  // INVERSE TRANSFORM
  ibfb_inverse #(
    .MODES (MODES)
  ) u_inverse (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .filtered_real (filtered_real),
    .filtered_imag (filtered_imag),
    .filtered_load (filtered_load),
    .gain          (active_gain),
    .gain_load     (gain_load),
    .start         (inverse_start),
    .kick_enable   (kick_enable),
    .kick_data     (kick_data),
    .kick_valid    (kick_valid)
  );

endmodule
