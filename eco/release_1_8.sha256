a6ec3101158c8c7b4873c38624a40e7c42769276ed676014664d1fe279fc04db  build/gemv_engine_1_8/6_final.def
