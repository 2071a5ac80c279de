# upper saturation of sat16 at 32,766, which bit 14 of the operand can change
s/($signed(value) > 25'sd32767))/($signed(value) > 25'sd32766))/
