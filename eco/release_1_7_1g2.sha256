b23010de59575e77cf43a282ec8da8c05d9f81aed2d5d823ede00faf977b5ede  build/gemv_engine_1g2_1_7/6_final.def
