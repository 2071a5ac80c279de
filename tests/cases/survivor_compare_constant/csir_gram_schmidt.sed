# upper saturation of sat16 at 32,766, which bit 14 of the operand can change
117s/25'sd32767/25'sd32766/
