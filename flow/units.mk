SHARED_UNITS = cme_pkg cme_clock_gate cme_sram_256x128
LANE_UNITS = cme_lane cme_input_buffer cme_normalizer cme_compactor cme_lane_loader cme_class_map \
  cme_dfa cme_context_cache cme_record_stage
FLOW_UNITS = cme_flow cme_flow_lookup cme_flow_save_arbiter cme_flow_save_queue cme_flow_sweep cme_flow_way
