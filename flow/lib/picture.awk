# A DEF for pictures: the supply nets' wires and pins are left out, since
# they would cover the cells

/^SPECIALNETS/ { special = 1 }
/^PINS/ { pins = 1; print "PINS " $2 - 2 " ;"; next }
/^END PINS/ { pins = 0; supply = 0 }
pins && /^ *- / { supply = ($0 ~ /USE (POWER|GROUND)/) }
!special && !supply { print }
/^END SPECIALNETS/ { special = 0 }
