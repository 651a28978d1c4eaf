# expect: report ends inside section nwl
/-   nwl_peak_list$/,$d
