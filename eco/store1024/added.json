{
 "files": ["rtl/ccl_sram_1p_1024x64.sv"],
 "dropped": ["rtl/ccl_sram_1p_512x64.sv"],
 "design": {
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "flow": {"config": "Makefile", "sdc": ["constraints/ccl_store1024_func_125mhz.sdc"]}
 }
}
