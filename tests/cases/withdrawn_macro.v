// Slice netlist on the withdrawn chip-buffer shape; the memory check must refuse it
module mps_sram_2p1024x32 (clk, addr, rd_data);
  input clk;
  input [9:0] addr;
  output [31:0] rd_data;
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
    .B_CLK(clk),
    .B_ADDR(addr),
    .B_DOUT(rd_data)
  );
endmodule

module mps_sram_1p512x32 (clk, addr, rd_data);
  input clk;
  input [8:0] addr;
  output [31:0] rd_data;
  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(rd_data)
  );
endmodule

module mps_slice (clk_core, res_bin);
  input clk_core;
  output [31:0] res_bin;
  wire [31:0] head;
  wire [9:0] address;
  wire [8:0] bin;
  sg13g2_tielo \address_tie[0]  (.L_LO(address[0]));
  mps_sram_2p1024x32 \u_chipbuf.u_buffer  (
    .clk(clk_core),
    .addr(address),
    .rd_data(head)
  );
  mps_sram_1p512x32 \u_dump.u_profile  (
    .clk(clk_core),
    .addr(bin),
    .rd_data(res_bin)
  );
endmodule
