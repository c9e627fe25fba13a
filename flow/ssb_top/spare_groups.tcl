# Where the top's spare clusters gather (flow/spares.tcl): its control logic,
# the parser, broadcaster, collector and output stage. Each entry is
# {name clusters clock substrings...}; a group's centroid is that of the
# cells whose names hold a substring. All four run on core_clk.
set spare_groups {
    {parser 3 core_clk u_parser.}
    {broadcaster 2 core_clk u_broadcaster.}
    {collector 2 core_clk u_collector.}
    {output_stage 2 core_clk u_output_stage.}
}
