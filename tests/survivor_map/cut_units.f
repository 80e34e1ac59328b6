// Units cut from the survivor map proof
--ignore-assertions
--blackboxed-module acs_array
--blackboxed-module branch_metric
--blackboxed-module decision_output
--blackboxed-module detector_config
--blackboxed-module domain_crossing
--blackboxed-module edge_check
--blackboxed-module expected_table
--blackboxed-module input_stage
--blackboxed-module neighbor_aligner
--blackboxed-module output_reversal
--blackboxed-module passthrough_bus
--blackboxed-module reset_sync
--blackboxed-module sample_delay
--blackboxed-module stream_receiver
--blackboxed-module target_adapt
