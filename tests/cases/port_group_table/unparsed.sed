s/^\(figure flat ss func edge hop u_slice1 setup_ps\) [-0-9.]*/\1 INF/
