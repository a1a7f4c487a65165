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

  logic shift_hold;
  logic port_a_enable;
  logic port_b_enable;

  // the macro stays idle while scan shifts through the logic around it
  assign shift_hold    = test_mode & scan_en;
  assign port_a_enable = read_en & ~shift_hold;
  assign port_b_enable = write_en & ~shift_hold;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (port_a_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (port_b_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
