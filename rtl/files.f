rtl/nms_reset_sync.sv
rtl/nms_clock_gate.sv
rtl/nms_sram_256x64.sv
rtl/nms_sram_64x256.sv
rtl/nms_fbus_stage.sv
rtl/nms_prefix_adder.sv
rtl/nms_iou_extent.sv
rtl/nms_iou_divider.sv
rtl/nms_iou_lane.sv
rtl/nms_ingest.sv
rtl/nms_band_sort.sv
rtl/nms_merge8.sv
rtl/nms_kept_rf.sv
rtl/nms_control.sv
rtl/nms_cost_build.sv
rtl/nms_assign.sv
rtl/nms_track_update.sv
rtl/nms_egress.sv
rtl/carpinus_nms.sv
