# Four-state reset simulation, run from the repository root with make -C tests/xprop

.PHONY: xprop xprop-fault

xprop:
	cd ../.. && tests/xprop/run.sh

xprop-fault:
	cd ../.. && tests/xprop/fault.sh
