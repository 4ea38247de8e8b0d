# Gniezno-TWM 64-word register-file derivative, read after the base's constraints

# Macro derates
# The 64 x 64 halves have only a typical view too, so they get the macros' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
