# Installed tools of the project's own checks

# Layout checks, in OpenROAD's Tcl
CHECK_LAYOUT = laypnr -exit

# Four-state simulation, compiled and run at once
# The checks fill in {top} and {files}, a file list. Gate-level runs leave
# out the cell models' timing, because the checks judge logic values only.
CHECK_SIMULATE_RTL = poppy sim --top {top} -f {files} --seed 1
CHECK_SIMULATE_NETLIST = poppy sim --top {top} -f {files} --seed 1 -nospecify

export CHECK_LAYOUT CHECK_SIMULATE_RTL CHECK_SIMULATE_NETLIST

# Print one of these commands for scripts that run outside make
print-CHECK_%:
	@echo '$(CHECK_$*)'
