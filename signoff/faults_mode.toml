# Releases 1.2 and 1.3 include this file beside faults.toml, with the
# level's constraints folder as constraints in [vars].

# MODE SYNCHRONIZER
[[fault]]
name = "mode_sync_held"
build = "python3 tests/faults/hold_mode_sync.py $constraints/func.sdc"
command = "$make mode-sync BUILT_ONLY=1 THREADS=4"
says = "mode-sync FAIL: "
needs = ["$build/layout/final.odb", "$build/layout/final.slow.spef", "$build/layout/final.fast.spef"]
