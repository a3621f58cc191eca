d711a54d514698e43ecf6009eb365940f6a2863b99cef440e67f1a8e838cf2e3  build/gemv_engine_lp/6_final.def
