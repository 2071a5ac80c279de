# release_en allowed in two cycles in a row
/release_apart: assume/d
