# BIT-EXACT MODEL
[[fault]]
name = "model_bin_lsb"
patch = "tests/faults/model_bin_lsb.patch"
command = "python3 model/check_model.py"
says = "spectrum.hex does not match the model"

[[fault]]
name = "case_bin_lsb"
patch = "tests/faults/case_bin_lsb.patch"
command = "python3 model/check_model.py"
says = "detection 0: spectrum.hex does not match the model in 1 bins, first bin 37"
