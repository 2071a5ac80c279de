# The ingest recovery count keeps its value through the core reset, so after
# power-up it stays unknown and so does s_axis_srs_tready once ingest is
# enabled.
s/recover_count <= 2'd0;/recover_count <= recover_count;/
