# outline
# Two micrometres more room where the west band's wires turn into the spine,
# beside the SW cluster's corner, which the register pins below crowd.
set west_band 26.0

# pins
# The register port's pins landed beside the SW cluster, where its output
# cells found no rows and spread up to 20 um from their pins.
set register_pins_in_band 1

# clock trunk
# The south channel run to the spine's foot is 160 um here, so the trunk
# keeps to one buffer on it.
set trunk_stride 170.0

# The builder gave the west input registers' tree BUFx8 at every level, which
# put the register port's input registers 112 ps behind its early output
# registers at SS, past the skew limit.
set clock_upsized_trees {west_in BUFx12f_ASAP7_75t_L}

# The clusters are clocked 20 ps earlier than in the release, but the core
# tree, deep and without pads, is not. The registers next to the register
# port's outputs and the port input registers keep their release latency
# with leads 20 ps shorter, which held them 101 ps from the core registers.
set feed_lead 75.0
set port_in_lead 75.0
# The clusters' broadcast clock gates come 20 ps earlier as well, and a
# spine register one pad late stood 100.3 ps behind the NE gate.
set spine_lead 60.0

# routed repair against the extracted layout
# Sign-off times the register port's outputs about 18 ps more pessimistically
# than the flow, so the flow keeps 30 ps on every path.
set eco_setup_margin 30
