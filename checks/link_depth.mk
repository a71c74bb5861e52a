# least depth of the link receivers
# The target passes only when the committed LINK_PLACES meets both bench goals of the top and one place fewer
# misses at least one of them.
LINK_DEPTH_BUILD ?= $(PROJECT_HOME)/build/link_depth
LINK_DEPTH_THREADS ?= 2
LINK_DEPTH_PACKAGE = $(PROJECT_HOME)/rtl/crb_pkg.sv
LINK_DEPTH_CHOSEN = $(shell sed -n 's/^ *localparam int LINK_PLACES = \([0-9][0-9]*\);$$/\1/p' $(LINK_DEPTH_PACKAGE))
LINK_DEPTH_REDUCED ?= $(if $(LINK_DEPTH_CHOSEN),$(shell expr $(LINK_DEPTH_CHOSEN) - 1))
LINK_DEPTH_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	$(PROJECT_HOME)/design.json)
LINK_DEPTH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(PROJECT_HOME)/design.json)
LINK_DEPTH_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(PROJECT_HOME)/design.json)
LINK_DEPTH_MODELS = $(wildcard $(PROJECT_HOME)/tb/models/*.sv)
LINK_DEPTH_SOURCES = $(wildcard $(PROJECT_HOME)/rtl/*.sv) $(addprefix $(PROJECT_HOME)/,$(LINK_DEPTH_BENCH)) \
	$(LINK_DEPTH_MODELS) $(PROJECT_HOME)/design.json $(PROJECT_HOME)/checks/link_depth.mk

.PHONY: link-depth link-depth-bad

link-depth: $(LINK_DEPTH_BUILD)/places_$(LINK_DEPTH_CHOSEN)/workload.log $(LINK_DEPTH_BUILD)/places_$(LINK_DEPTH_REDUCED)/workload.log
	cd $(PROJECT_HOME) && python3 checks/link_depth.py --limits signoff/crb_top.limits.toml \
	  --chosen $(LINK_DEPTH_CHOSEN) $(LINK_DEPTH_BUILD)/places_$(LINK_DEPTH_CHOSEN) \
	  --reduced $(LINK_DEPTH_REDUCED) $(LINK_DEPTH_BUILD)/places_$(LINK_DEPTH_REDUCED)

# one depth at a time, to stay within the build threads
ifneq ($(LINK_DEPTH_REDUCED),$(LINK_DEPTH_CHOSEN))
$(LINK_DEPTH_BUILD)/places_$(LINK_DEPTH_REDUCED)/workload.log: | $(LINK_DEPTH_BUILD)/places_$(LINK_DEPTH_CHOSEN)/workload.log
endif

# The committed depth runs from an unmodified copy, any other from a copy with LINK_PLACES set. The simulator goes
# on after a bench error, so that a depth that breaks the bench's read pace still reaches its figures, and the
# judge allows no error at the committed depth. The C++ is built at -O0, because at -O1 the build took
# 12 minutes on two threads against 2 minutes at -O0, most of it in one generated file.
$(LINK_DEPTH_BUILD)/places_%/workload.log: $(LINK_DEPTH_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(PROJECT_HOME)/rtl $(@D)/rtl
	$(if $(filter $*,$(LINK_DEPTH_CHOSEN)),,sed -i 's/^\( *localparam int LINK_PLACES = \)[0-9][0-9]*;$$/\1$*;/' $(@D)/rtl/crb_pkg.sv)
	grep -q '^ *localparam int LINK_PLACES = $*;$$' $(@D)/rtl/crb_pkg.sv
	cd $(PROJECT_HOME) && verilator --binary --timing -j $(LINK_DEPTH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 --top-module crb_tb --Mdir $(@D)/obj -o crb_tb \
	  $(LINK_DEPTH_MODELS) $(addprefix $(@D)/,$(LINK_DEPTH_RTL)) $(LINK_DEPTH_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "link-depth: FAIL, the bench at $* places does not build, see $(@D)/build.log"; false; }
	cd $(PROJECT_HOME) && $(@D)/obj/crb_tb +verilator+error+limit+1000000 +test=workload +seed=1 \
	  +period_ns=$(LINK_DEPTH_PERIOD) > $(@D)/workload.run 2>&1; echo $$? > $(@D)/workload.exit
	mv $(@D)/workload.run $@

# the judge must refuse a smaller depth that meets both goals, and a run without one of its figures
link-depth-bad: $(LINK_DEPTH_BUILD)/places_$(LINK_DEPTH_CHOSEN)/workload.log
	rm -rf $(LINK_DEPTH_BUILD)/bad
	mkdir -p $(LINK_DEPTH_BUILD)/bad/no_figure
	grep -v '^FIGURE chunk_move_cycles ' $< > $(LINK_DEPTH_BUILD)/bad/no_figure/workload.log
	cp $(<D)/workload.exit $(LINK_DEPTH_BUILD)/bad/no_figure/
	cd $(PROJECT_HOME) && sh checks/expect_fail.sh $@ "still meet both goals" $(LINK_DEPTH_BUILD)/bad/same_depth.log \
	  python3 checks/link_depth.py --limits signoff/crb_top.limits.toml \
	  --chosen $(LINK_DEPTH_CHOSEN) $(<D) --reduced $(LINK_DEPTH_CHOSEN) $(<D)
	cd $(PROJECT_HOME) && sh checks/expect_fail.sh $@ "0 lines 'FIGURE chunk_move_cycles N'" $(LINK_DEPTH_BUILD)/bad/no_figure.log \
	  python3 checks/link_depth.py --limits signoff/crb_top.limits.toml \
	  --chosen $(LINK_DEPTH_CHOSEN) $(<D) --reduced $(LINK_DEPTH_REDUCED) $(LINK_DEPTH_BUILD)/bad/no_figure
