# name	file	sed script on the revision B copy's RTL

# window and structure rows: select inverted, or one edge that always mirrors
window_top_inverted	osrad_window.sv	s/newest\[0\] = replicate ? row1 : row0;/newest[0] = replicate ? row0 : row1;/
window_bottom_mirrors	osrad_window.sv	s/newest\[2\] = replicate ? row1 : row2;/newest[2] = row2;/
structure_top_mirrors	osrad_structure.sv	s/newest\[0\] = replicate ? grad_b2 : {gy, gx};/newest[0] = {gy, gx};/
structure_bottom_inverted	osrad_structure.sv	s/newest\[2\] = replicate ? grad_b2 : grad_b3;/newest[2] = replicate ? grad_b3 : grad_b2;/

# the bit in the stages: not carried to stage 1, or taken from the delivered set and not the applied one
window_stage1_mirrors	osrad_stage.sv	0,/applied_set.edge_replicate/s//applied_set.edge_replicate \&\& STAGE_INDEX == 0/
structure_stage1_mirrors	osrad_stage.sv	/u_structure/,/);/s/applied_set.edge_replicate/applied_set.edge_replicate \&\& STAGE_INDEX == 0/
window_delivered_set	osrad_stage.sv	0,/applied_set.edge_replicate/s//source_set.edge_replicate/

# the register: not stored, read as 0, reset to 1, or left out of the configuration set
ring_not_stored	osrad_ring.sv	s/edge_replicate <= port_in_data\[31\];/edge_replicate <= 1'b0;/
ring_reads_zero	osrad_ring.sv	s/read_data\[31\] = edge_replicate;/read_data[31] = 1'b0;/
ring_resets_set	osrad_ring.sv	s/edge_replicate <= 1'b0;/edge_replicate <= 1'b1;/
set_drops_bit	osrad_ring.sv	s/set.edge_replicate = edge_replicate;/set.edge_replicate = 1'b0;/
