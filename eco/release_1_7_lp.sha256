7d4b38c342317e45e4fc0e7d1c7c8b3993abbd271ff8f95900a5d9f5036811a7  build/gemv_engine_lp_1_7/6_final.def
