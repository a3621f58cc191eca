2a4f683bf50cafb8ec7922c3cf1b79b807854e0d92a8b24af8075058e8e5be2a  build/gemv_engine_1_4/6_final.def
fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471  build/gemv_engine_1_4/views/gemv_engine.lef
