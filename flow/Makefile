ROOT    := $(abspath ..)
BUILD   ?= $(ROOT)/build/flow
LPF     ?= $(ROOT)/constraints/loge.lpf
SEED    ?= 1
LISTS   ?= $(wildcard $(ROOT)/rtl/*/files.f)
EXTRA   ?=
ROUTER  ?=
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static
export TMPDIR := /tmp

SOURCES := $(sort $(foreach list,$(LISTS),$(addprefix $(ROOT)/,$(shell cat $(list)))) \
                  $(wildcard $(ROOT)/rtl/common/*.v) $(EXTRA))

.PHONY: synth resets pack pnr bit report picture ooc clean
.DELETE_ON_ERROR:
synth: $(BUILD)/loge.json
resets: $(BUILD)/loge.json
	python3 $(ROOT)/flow/crossings.py resets $<
pack: $(BUILD)/pack.json
pnr: $(BUILD)/report.json
bit: $(BUILD)/loge.bit
report: $(BUILD)/report.json
	python3 $(ROOT)/flow/report.py --lpf $(LPF) --log $(BUILD)/pnr.log $<
picture: $(BUILD)/placement.png

$(BUILD)/sources.ys: $(LISTS) $(ROOT)/flow/Makefile
	mkdir -p $(BUILD)
	echo "verilog_defaults -add -DSYNTHESIS -I$(ROOT)/rtl/include" > $@
	for file in $(SOURCES); do echo "read_verilog $$file" >> $@; done

$(BUILD)/loge.json: $(BUILD)/sources.ys $(ROOT)/flow/synth.ys $(SOURCES)
	cd $(BUILD) && yosys -q -l synth.log -s $(ROOT)/flow/synth.ys
	python3 $(ROOT)/flow/run_pnr.py --check-log $(BUILD)/synth.log

# pack only, with the real constraints: pins, standards and plls
$(BUILD)/pack.json: $(BUILD)/loge.json $(LPF)
	$(NEXTPNR) --lpf $(LPF) --json $< --pack-only --report $@ --log $(BUILD)/pack.log
	python3 $(ROOT)/flow/report.py --pack-only --lpf $(LPF) $@

$(BUILD)/report.json: $(BUILD)/loge.json $(LPF) $(ROOT)/flow/floorplan.py $(ROOT)/flow/crossings.py
	$(NEXTPNR) $(if $(ROUTER),--router $(ROUTER)) --lpf $(LPF) --seed $(SEED) --json $< \
		--pre-place $(ROOT)/flow/floorplan.py --write $(BUILD)/routed.json --textcfg $(BUILD)/loge.config \
		--report $@ --detailed-timing-report --log $(BUILD)/pnr.log
	python3 $(ROOT)/flow/report.py --lpf $(LPF) --log $(BUILD)/pnr.log $@
	python3 $(ROOT)/flow/floorplan.py $(BUILD)/routed.json

$(BUILD)/loge.bit: $(BUILD)/report.json
	ecppack $(BUILD)/loge.config $@

$(BUILD)/placement.png: $(BUILD)/report.json
	python3 $(ROOT)/flow/placement.py $(BUILD)/routed.json $@

# rtl/top's own logic out of context, each clock a third above its target
OOC_SOURCES := $(filter-out %/loge_top.v %/loge_clocks.v,$(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/top/files.f))) $(wildcard $(ROOT)/rtl/common/*.v) \
               $(ROOT)/flow/loge_top_ooc.v
ooc: $(BUILD)/ooc/report.json
$(BUILD)/ooc/report.json: $(OOC_SOURCES) $(ROOT)/flow/loge_top_ooc.py
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && yosys -q -l synth.log -p "verilog_defaults -add -DSYNTHESIS -DLOGE_OOC -I$(ROOT)/rtl/include; \
		read_verilog $(OOC_SOURCES); synth_ecp5 -nowidelut -top loge_top_ooc -json top_ooc.json; tee -q -o synth_stat.txt stat"
	python3 $(ROOT)/flow/run_pnr.py --check-log $(BUILD)/ooc/synth.log
	$(NEXTPNR) --out-of-context --seed $(SEED) --json $(BUILD)/ooc/top_ooc.json --pre-pack $(ROOT)/flow/loge_top_ooc.py \
		--write $(BUILD)/ooc/routed.json --report $@ --log $(BUILD)/ooc/pnr.log
	python3 $(ROOT)/flow/report.py --ooc $@

clean:
	rm -rf $(BUILD)
