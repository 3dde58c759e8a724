# Project checks beside sign-off

.PHONY: check-scan-part check-scan-top check-xprop check-flat-timing check-idle-power

# Scan shift through every chain of a level's final netlist
check-scan-part:
	python3 scripts/check_scan.py part

check-scan-top:
	python3 scripts/check_scan.py top

# No unknown control output after reset, in Icarus
check-xprop:
	python3 scripts/check_xprop.py

# Top and partitions timed flat, every corner and mode
check-flat-timing:
	python3 scripts/check_flat_timing.py

# Standard-cell power in IDLE and in SOUND without traffic against full load
check-idle-power:
	python3 scripts/check_power.py
