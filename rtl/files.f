rtl/lib/sync2.v
rtl/lib/reset_sync.v
rtl/lib/clock_gate.v
rtl/lib/sram_256x256.v
rtl/lib/sram_64x256.v
rtl/lib/sram_2048x39.v
rtl/lib/sram_256x64.v
rtl/groyne.v
