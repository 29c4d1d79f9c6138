// Shadow and active coefficient sets with the copy between them.
module ibfb_coeffs #(
  parameter int MODES = 4
) (
  input  logic                  reg_clk,
  input  logic                  scan_en,
  input  logic                  shadow_clear,
  input  logic                  shadow_write,
  input  logic [7:0]            shadow_address,
  input  logic [31:0]           shadow_write_data,   // bits 31:28 and 15:12 belong to no field
  output logic [31:0]           shadow_read_data,
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  commit_copy,
  output logic [MODES*8*24-1:0] active_coefficients,
  output logic [4:0]            active_gain
);

  localparam int         ENTRIES      = MODES * 8;
  localparam logic [7:0] GAIN_ADDRESS = 8'h42;

  // SHADOW SET

  // The shadow set has no reset of its own. The delayed port reset clears it
  // through the write path, after any COMMIT in flight has been cancelled.
  logic [23:0]           entry_data;
  logic [4:0]            gain_data;
  logic [ENTRIES*24-1:0] shadow_coefficients;
  logic [4:0]            shadow_gain;

  assign entry_data = shadow_clear ? '0 : {shadow_write_data[27:16], shadow_write_data[11:0]};
  assign gain_data  = shadow_clear ? '0 : shadow_write_data[4:0];

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic        entry_clk;
    logic [23:0] entry;

    ibfb_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (shadow_clear | (shadow_write & (shadow_address == 8'(e)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign shadow_coefficients[e*24 +: 24] = entry;
  end

  logic gain_clk;

  ibfb_clock_gate u_gain_gate (
    .clk         (reg_clk),
    .enable      (shadow_clear | (shadow_write & (shadow_address == GAIN_ADDRESS))),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    shadow_gain <= gain_data;
  end

  // READBACK

  logic [23:0] entry_read;
  logic [4:0]  gain_read;

  always_comb begin
    entry_read = '0;

    for (int e = 0; e < ENTRIES; e++) begin
      entry_read = entry_read | (shadow_coefficients[e*24 +: 24] & {24{shadow_address == 8'(e)}});
    end
  end

  assign gain_read        = shadow_gain & {5{shadow_address == GAIN_ADDRESS}};
  assign shadow_read_data = {4'd0, entry_read[23:12], 4'd0, entry_read[11:0]} | {27'd0, gain_read};

  // ACTIVE SET

  logic active_clk;

  ibfb_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // Mode 0 has no sine twiddle and no imaginary amplitude, so the imaginary
  // parts of its coefficients never reach a kick and are not held here. They
  // stay readable in the shadow set.
  logic [ENTRIES*24-1:0] active_used;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_active
    if (e < 8) begin : gen_real_only
      always_ff @(posedge active_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          active_used[e*24 +: 12] <= '0;
        end else begin
          active_used[e*24 +: 12] <= shadow_coefficients[e*24 +: 12];
        end
      end

      assign active_used[e*24+12 +: 12] = '0;
    end else begin : gen_complex
      always_ff @(posedge active_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          active_used[e*24 +: 24] <= '0;
        end else begin
          active_used[e*24 +: 24] <= shadow_coefficients[e*24 +: 24];
        end
      end
    end
  end

  assign active_coefficients = active_used;

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_gain <= '0;
    end else begin
      active_gain <= shadow_gain;
    end
  end

endmodule
