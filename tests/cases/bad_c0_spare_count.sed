# the crack cluster of op slot 0 without its inverters, NAND2 and NOR2 gates
/^ *- spare_crack_0_[0-9]* \(INVx1\|NAND2xp5\|NOR2xp33\)_/d
