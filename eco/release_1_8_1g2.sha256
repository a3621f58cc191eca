bf4f219e6137bac5e8adbc2550a0bd5f7cb94bac50e7f20f4f38f7c0bdff326a  build/gemv_engine_1g2_1_8/6_final.def
