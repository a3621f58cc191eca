481465807f6195dd5b0f5e84eed5cefda90106fbf30f56d5bc920c8a6e9375d4  build/gemv_engine_lp/6_final.def
