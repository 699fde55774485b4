rtl/top/reset_sync.sv
rtl/top/rx_capture.sv
rtl/top/raster_tracker.sv
rtl/top/packet_parser.sv
rtl/top/pixel_broadcast.sv
rtl/top/mbist_controller.sv
rtl/top/ready_select.sv
rtl/top/status_stream.sv
rtl/top/bus_station.sv
rtl/top/splitter_core.sv
