8fe1d6bd2c19f7e641c5013576b55724ff37855a41a471537149a6ceda5fc15a  build/gemv_engine_lp/6_final.def
