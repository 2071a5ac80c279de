# hop_end allowed in two cycles in a row, so discards may follow back to back
/end_apart: assume/d
