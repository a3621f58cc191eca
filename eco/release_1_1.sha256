58c51166145bbef5da6c290ce5a79fe00802b6210e2ead8e5d5fbce8d3d4437f  build/gemv_engine_1_1/6_final.def
fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471  build/gemv_engine_1_1/views/gemv_engine.lef
