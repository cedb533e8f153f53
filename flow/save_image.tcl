read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
gui::show "source $::env(PPP_FLOW)/save_image_view.tcl" false
