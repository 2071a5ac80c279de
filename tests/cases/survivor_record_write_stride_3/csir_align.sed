# hop passes three fields apart, so lane 2's second pass writes field 5
/if (hop_done && /s/\* LANES + m)/* 3 + m)/
