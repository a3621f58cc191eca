9df12c41e91662ea8bae4d99778f1bd7652585787c5d7b8446a9debdd5112658  build/gemv_engine_lp_1_8/6_final.def
