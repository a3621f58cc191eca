ade5d12f7bbd4639a39ad547a062dd5c841ed2024741816ba969914077fc614c  build/gemv_engine_1g2/6_final.def
