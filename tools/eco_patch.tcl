# Functional patch of the ECO script, by laypnr's update_netlist
# update_netlist pairs registers, macros and ports by name, proves which nets
# of the routed design still carry the new netlist's signals, keeps the cells
# that serve them, brings in the gates that differ and removes the dead ones.
# Its new cells get a place nearby that the ECO script legalizes.
set changed [update_netlist $::env(ECO_SCAN_NETLIST)]
puts "functional patch: $changed nets with other pins"
