/if (!src_cov_we\[source\]) begin/,/end/d
