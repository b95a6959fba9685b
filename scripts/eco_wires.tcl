# Writes the routed database ECO_WIRES_DB as DEF (ECO_WIRES_OUT), whose NETS
# section holds every wire with its vias and the router's patches.
read_db $::env(ECO_WIRES_DB)
write_def $::env(ECO_WIRES_OUT)
puts "ECO-WIRES written"
