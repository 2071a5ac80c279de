# hop passes two fields apart, so the sum without its constant reaches field 2
/if (hop_done && /s/\* LANES + m)/* 2 + m)/
