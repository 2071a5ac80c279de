# the Gram-Schmidt bound claimed one clock earlier, before tag_slot[7] has been loaded
s/if (ticks == 3'd7) begin/if (ticks == 3'd6) begin/
