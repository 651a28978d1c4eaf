# expect: unit peak list (u_peak_list, nwl_peak_list) is missing from the top
/^=== nwl ===$/,/^=== design hierarchy ===$/{
/-   nwl_peak_list$/d
s/^\( *\)24\( \+- submodules\)$/\123\2/
}
