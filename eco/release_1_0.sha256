825348148f5af297130244266880c3b578341d50ea23ca158fbbb1c34b7476d5  build/gemv_engine/6_final.def
fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471  build/gemv_engine/views/gemv_engine.lef
