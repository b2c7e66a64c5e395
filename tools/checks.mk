# tool command lines of the project's own checks, included by mk/checks.mk

# a layout script in laypnr, which takes OpenROAD's commands
# $(call check_layout,script,log)
check_layout = timeout 900 laypnr -exit -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# four-state simulation in poppy; it exits 1 on $error
# $(call check_four_state,file list,top,folder)
check_four_state = timeout 600 poppy sim -f $(1) --top $(2) --cache $(3)/cache > $(3)/sim.log 2>&1

# a netlist in Verilator with the cells from Liberty, two states from a random start
# $(call check_verilate,top,folder,files)
check_verilate = timeout 1800 verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                   --x-initial unique --x-assign unique --top-module $(1) -Mdir $(2)/obj $(3) \
                   > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
check_verilate_run = +verilator+rand+reset+2
