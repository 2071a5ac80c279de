# scan_en left free, so the gate opens while ce is low
/^delete -input w:scan_en$/d
/^connect -set scan_en 1'0$/d
