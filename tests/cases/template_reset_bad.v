// Test input for the template reset check, written by hand: the template SRAM's inputs with the
// fault of the old egress. tpl_read and tpl_addr are cleared from rst_n's egress leaf and
// tpl_pending from the registers' leaf, sram_req carries a clear of its own, and the mask
// register is clocked through a gate that tpl_read enables. A_ADDR[5:2] are tied to 0.
module template_reset_bad (clk, rst_n, read_next, addr_next, pending_next, write_next, word_next, mask_next,
    wdata_next);
  input clk;
  input rst_n;
  input read_next;
  input [1:0] addr_next;
  input pending_next;
  input write_next;
  input [1:0] word_next;
  input mask_next;
  input wdata_next;
  wire high;
  wire low;
  wire rst_regs_n;
  wire rst_egress_n;
  wire \u_egress.tpl_read ;
  wire \u_egress.tpl_addr[0] ;
  wire \u_egress.tpl_addr[1] ;
  wire \u_regs.tpl_pending ;
  wire \u_regs.tpl_pending_write ;
  wire \u_regs.tpl_pending_word[0] ;
  wire \u_regs.tpl_pending_word[1] ;
  wire \u_regs.tpl_pending_mask ;
  wire \u_regs.tpl_pending_wdata ;
  wire \u_regs.sram_req ;
  wire \u_regs.sram_write ;
  wire \u_regs.sram_addr[0] ;
  wire \u_regs.sram_addr[1] ;
  wire \u_regs.sram_mask ;
  wire \u_regs.sram_wdata ;
  wire read_low;
  wire req_next;
  wire write_next_word;
  wire [1:0] addr_mux;
  wire read_enable;
  wire mask_clk;
  wire read_select;

  sg13g2_tiehi u_high (
    .L_HI(high)
  );
  sg13g2_tielo u_low (
    .L_LO(low)
  );

  // Reset leaves
  sg13g2_buf_1 u_leaf_regs (
    .A(rst_n),
    .X(rst_regs_n)
  );
  sg13g2_buf_1 u_leaf_egress (
    .A(rst_n),
    .X(rst_egress_n)
  );

  // Egress read request
  sg13g2_dfrbpq_1 \u_egress.tpl_read_reg  (
    .Q(\u_egress.tpl_read ),
    .CLK(clk),
    .D(read_next),
    .RESET_B(rst_egress_n)
  );
  sg13g2_dfrbpq_1 \u_egress.tpl_addr_reg[0]  (
    .Q(\u_egress.tpl_addr[0] ),
    .CLK(clk),
    .D(addr_next[0]),
    .RESET_B(rst_egress_n)
  );
  sg13g2_dfrbpq_1 \u_egress.tpl_addr_reg[1]  (
    .Q(\u_egress.tpl_addr[1] ),
    .CLK(clk),
    .D(addr_next[1]),
    .RESET_B(rst_egress_n)
  );

  // Pending APB access
  sg13g2_dfrbpq_1 \u_regs.tpl_pending_reg  (
    .Q(\u_regs.tpl_pending ),
    .CLK(clk),
    .D(pending_next),
    .RESET_B(rst_regs_n)
  );
  sg13g2_dfrbpq_1 \u_regs.tpl_pending_write_reg  (
    .Q(\u_regs.tpl_pending_write ),
    .CLK(clk),
    .D(write_next),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.tpl_pending_word_reg[0]  (
    .Q(\u_regs.tpl_pending_word[0] ),
    .CLK(clk),
    .D(word_next[0]),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.tpl_pending_word_reg[1]  (
    .Q(\u_regs.tpl_pending_word[1] ),
    .CLK(clk),
    .D(word_next[1]),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.tpl_pending_mask_reg  (
    .Q(\u_regs.tpl_pending_mask ),
    .CLK(clk),
    .D(mask_next),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.tpl_pending_wdata_reg  (
    .Q(\u_regs.tpl_pending_wdata ),
    .CLK(clk),
    .D(wdata_next),
    .RESET_B(high)
  );

  // SRAM input logic
  sg13g2_or2_1 u_req_or (
    .A(\u_egress.tpl_read ),
    .B(\u_regs.tpl_pending ),
    .X(req_next)
  );
  sg13g2_inv_1 u_read_inv (
    .A(\u_egress.tpl_read ),
    .Y(read_low)
  );
  sg13g2_and3_1 u_write_and (
    .A(read_low),
    .B(\u_regs.tpl_pending ),
    .C(\u_regs.tpl_pending_write ),
    .X(write_next_word)
  );
  sg13g2_mux2_1 u_addr_mux0 (
    .A0(\u_regs.tpl_pending_word[0] ),
    .A1(\u_egress.tpl_addr[0] ),
    .S(\u_egress.tpl_read ),
    .X(addr_mux[0])
  );
  sg13g2_mux2_1 u_addr_mux1 (
    .A0(\u_regs.tpl_pending_word[1] ),
    .A1(\u_egress.tpl_addr[1] ),
    .S(\u_egress.tpl_read ),
    .X(addr_mux[1])
  );
  sg13g2_inv_1 u_read_enable (
    .A(read_low),
    .Y(read_enable)
  );
  sg13g2_slgcp_1 u_mask_gate (
    .GCLK(mask_clk),
    .CLK(clk),
    .GATE(read_enable),
    .SCE(low)
  );

  // SRAM input registers
  sg13g2_dfrbpq_1 \u_regs.sram_req_reg  (
    .Q(\u_regs.sram_req ),
    .CLK(clk),
    .D(req_next),
    .RESET_B(rst_regs_n)
  );
  sg13g2_dfrbpq_1 \u_regs.sram_write_reg  (
    .Q(\u_regs.sram_write ),
    .CLK(clk),
    .D(write_next_word),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.sram_addr_reg[0]  (
    .Q(\u_regs.sram_addr[0] ),
    .CLK(clk),
    .D(addr_mux[0]),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.sram_addr_reg[1]  (
    .Q(\u_regs.sram_addr[1] ),
    .CLK(clk),
    .D(addr_mux[1]),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.sram_mask_reg  (
    .Q(\u_regs.sram_mask ),
    .CLK(mask_clk),
    .D(\u_regs.tpl_pending_mask ),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_regs.sram_wdata_reg  (
    .Q(\u_regs.sram_wdata ),
    .CLK(clk),
    .D(\u_regs.tpl_pending_wdata ),
    .RESET_B(high)
  );
  sg13g2_inv_1 u_read_select (
    .A(\u_regs.sram_write ),
    .Y(read_select)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist \u_regs.u_template.u_macro  (
    .A_CLK(clk),
    .A_MEN(\u_regs.sram_req ),
    .A_WEN(\u_regs.sram_write ),
    .A_REN(read_select),
    .A_ADDR({ low, low, low, low, \u_regs.sram_addr[1] , \u_regs.sram_addr[0]  }),
    .A_DIN({64{\u_regs.sram_wdata }}),
    .A_BM({64{\u_regs.sram_mask }}),
    .A_DLY(high),
    .A_DOUT(),
    .A_BIST_CLK(low),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({6{low}}),
    .A_BIST_DIN({64{low}}),
    .A_BIST_BM({64{low}})
  );
endmodule
