# the hold registers' gate opens for power passes only
s/\.ENA  (capture_now),/.ENA  (capture_now \&\& (finish_tag[LANE_LATENCY][1:0] == KIND_POWER)),/
