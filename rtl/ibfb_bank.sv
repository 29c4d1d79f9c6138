// History bank of one mode: the SRAM with its pin registers.
module ibfb_bank #(
  parameter int WIDTH = 32                   // stored bits, the rest of the word is written as zero
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             select,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic             memory_select;
  logic             memory_write;
  logic [7:0]       memory_address;
  logic [WIDTH-1:0] memory_data;

  logic [31:0]      memory_output;           // the unstored bits of a narrow bank are never read

  // PIN REGISTERS
  // At the slow corner the read data leaves the macro about 0.9 ns before the
  // next edge, so its register sits at the pins with nothing else on the nets.
  // The address and write registers are copied in every bank for the same
  // reason and must not be merged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_select <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      memory_data <= '0;
      read_data <= '0;
    end else begin
      memory_select <= select;
      memory_write <= write;
      memory_address <= address;
      memory_data <= write_data;
      read_data <= memory_output[WIDTH-1:0];
    end
  end

  ibfb_sram u_sram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (32'(memory_data)),
    .read_data  (memory_output)
  );

endmodule
