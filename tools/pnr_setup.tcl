# Options of the place-and-route tool that OpenROAD lacks, read by flow/setup.tcl through PNR_SETUP.

# CLOCK TREE
# The tree builder spends skew on timing unless bounded. The specification allows 0.7 ns within a
# domain, and the bound leaves the rest for the spread that timing repair adds.
set ::cts_tool_options {-max_skew 0.4}
