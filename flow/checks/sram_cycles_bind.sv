// SRAM cycle monitor in every line store SRAM

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_cycles #(
    .REPORT (`SRAM_CYCLES_REPORT)
) u_cycles (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_BM   (A_BM),
    .A_DOUT (A_DOUT)
);
