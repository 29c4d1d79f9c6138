# ECO 2
# Spare cells are added to the routed database of release 1.1.
set eco2_start_dir build/eco1/flow
set eco2_start_stage eco1
set eco2_flow_dir build/eco2/flow

# SPARE GRID
set spare_field_columns 16
set spare_field_rows 5
set spare_gap_columns 2

