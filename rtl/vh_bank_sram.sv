// Wrapper of the two-port 512x32 SRAM: port A reads, port B writes whole words.
module vh_bank_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);
endmodule
