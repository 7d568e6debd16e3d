s/( spare_0_flop SCE ) + USE SIGNAL ;/( spare_0_flop SCE ) ( spare_0_flop Q ) + USE SIGNAL ;/
