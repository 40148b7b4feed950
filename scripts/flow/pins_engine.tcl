# Engine pin plan

source $::env(FLOW_SCRIPTS)/pin_plan.tcl
lassign [die_box_um] die_xmin die_ymin die_xmax die_ymax

# West edge: the three buses byte by byte from the south corner, then each
# bus's handshake and sideband in the order query, append, output
set west [interleave_bytes {q_data kv_data o_data} 32]
lappend west {*}[expand_ports {q_valid q_ready q_scale q_tag q_pos q_seq}]
lappend west {*}[expand_ports {kv_valid kv_ready kv_scale kv_tag kv_pos kv_seq}]
lappend west {*}[expand_ports {o_valid o_ready}]
place_edge_pins west $west {M4} 2.0 [expr { $die_ymax - 2.0 }]

# South edge under the spine: scan in, clocks and resets, ring, scan out
set south [expand_ports {scan_in scan_en core_rst_n core_clk ring_clk ring_rst_n}]
lappend south {*}[expand_ports {ring_in_valid ring_in_start ring_in_data}]
lappend south {*}[expand_ports {ring_out_valid ring_out_start ring_out_data scan_out}]
place_edge_pins south $south {M5} 1.0 39.0
