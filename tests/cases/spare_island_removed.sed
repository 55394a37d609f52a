# Removes spare island 0, every cell of it, from a placed DEF: the floorplan check must fail on it
/^ *- spare_0_[a-z]/d
