s/\(BUFx[0-9a-z]*_ASAP7_75t_\)R\b/\1SL/g
