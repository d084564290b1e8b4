# ============================================================================
# spare_pool.tcl : spare cells by region, type and count
# ============================================================================

# The targeted reserve is the MEAN_SHIFT change mapped onto SLVT cells,
# times 1.5, beside the registers that it reads and writes. Each region
# gives its islands as count and the registers at whose centre they stand,
# then its cells as type and count, which are dealt over its islands in
# turn. Flip-flops come with their clock.
set targeted {
  threshold {9 {u_blend/spread* u_blend/var_thresh*}}
    {SDFHx1:clk 20 AOI22x1 20 INVx1 17 AND2x2 9 AO21x1 17 AO221x1 5 AO22x1 2 AOI21x1 6
     AOI211x1 2 MAJx2 14 NAND2x1 12 NOR2x1 12 NOR3x1 2 OA211x2 14 OA21x2 12 OA221x2 2
     OA22x2 5 OA31x2 3 OAI21x1 6 OAI22x1 3 OR2x2 21 OR3x1 6 OR4x1 2 XNOR2x2 15
     XOR2x2 18 BUFx4f 9 HB4xp67 5
     AO211x2 1 AO222x2 1 AO322x2 1 AO31x2 1 AO32x1 1 AO33x2 1 OA222x2 1 OR5x1 1 BUFx2 1}
  target {1 {u_blend/target*}}
    {NOR2x1 14 BUFx4f 2 HB4xp67 3}
  mean {1 {u_blend/sum1_s8*}}
    {SDFHx1:clk 15 AOI22x1 15 INVx1 2 HB4xp67 3}
  context {2 {u_seq/act_gain_shift* u_seq/out_gain_shift*}}
    {SDFHx1:clk 9 INVx1 18 OA21x2 9 AO21x1 9 HB4xp67 2}
  register {1 {u_regs/rd_addr_core* u_regs/wr_addr_core*} 1 {u_regs/prog_gain_shift*} 1 {u_regs/rd_value*}}
    {SDFHx1:clk 5 SDFHx1:s_axil_aclk 4 AND2x2 5 AND3x1 3 AND4x1 8 AND5x1 5 AO21x1 5
     AOI211x1 5 INVx1 14 NAND3x1 2 NOR2x1 3 BUFx4f 3 HB4xp67 6}
}
set targeted_vt SL

# General islands stand on a grid over the rows, for changes not yet known.
# Their cells take the threshold flavour of the logic around them.
set general_count 30
set general_cells {SDFHx1:clk 2 INVx1 6 NAND2x1 4 NOR2x1 4 AOI22x1 3 OAI22x1 3 XOR2x1 1
                   XNOR2x1 1 FAx1 1 BUFx2 2 BUFx4f 1 HB1xp67 1 HB4xp67 1}

# Each tie cell takes at most ten inputs. The heaviest ten (full adder,
# XOR and AOI inputs at SS) are 14 fF of pins against the 23 fF limit.
set tie_loads 10

# Islands are four rows tall, with 1.5 um of logic between them.
set island_rows 4
set island_gap  1.5

