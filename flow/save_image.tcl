# Placement picture for the run records: cells and macros, no supplies or wires.
# Run through the flow's `run` target: make image STAGE=3_place
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
gui::show "source $::env(PPP_FLOW)/save_image_view.tcl" false
