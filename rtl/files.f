rtl/lib/sync2.v
rtl/lib/reset_sync.v
rtl/lib/clock_gate.v
rtl/lib/sram_256x256.v
rtl/lib/sram_64x256.v
rtl/lib/sram_2048x39.v
rtl/lib/sram_256x64.v
rtl/dec/code_reader.v
rtl/dec/column_buffer.v
rtl/dec/decoder.v
rtl/dec/lane_rotate.v
rtl/dec/min_store.v
rtl/dec/pending_table.v
rtl/dec/post_store.v
rtl/dec/q_store.v
rtl/dec/read_rotator.v
rtl/dec/row_array.v
rtl/dec/row_lane.v
rtl/dec/scheduler.v
rtl/dec/sign_store.v
rtl/dec/write_rotator.v
rtl/apb_port.v
rtl/reg_file.v
rtl/stream_input.v
rtl/input_buffer.v
rtl/sequencer.v
rtl/copy_scale.v
rtl/readout_count.v
rtl/worst_table.v
rtl/grader.v
rtl/groyne.v
