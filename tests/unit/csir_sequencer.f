tests/unit/csir_sequencer_tb.sv
rtl/csir_sequencer.v
rtl/csir_dft_rom.v
