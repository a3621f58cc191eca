646d362afa98dc5bab467e585adaf9ae6935290ec4112a3a0eee164e0465c74c  build/gemv_engine_1_2/6_final.def
fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471  build/gemv_engine_1_2/views/gemv_engine.lef
