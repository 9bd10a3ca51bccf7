# Move every inverter and OR-AND cell to SLVT
s/^\( *\(INV\|OA\)[A-Za-z0-9]*_ASAP7_75t\)_[RL] /\1_SL /
