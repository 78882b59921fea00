BUILD      ?= build
PYTHON     ?= python3
SEED       ?= 1
ROUTER     ?=
RTL_DIRS   := rtl/common rtl/mac rtl/frame rtl/engines rtl/sched rtl/slowpath rtl/top
RTL_FILES   = $(shell cat $(wildcard $(addsuffix /files.f,$(RTL_DIRS))) 2>/dev/null)
INCLUDE    := -Irtl/include
export TMPDIR := /tmp

.PHONY: test firmware lint unit refmodel top-tests synth pack mutants flash model pnr flash-image release coverage netlist-smoke ooc clean

# continuous integration: every check below, summed into one closing line
test:
	$(PYTHON) tools/run_checks.py --build $(BUILD) firmware lint unit refmodel top synth pack flash mutants

firmware:
	$(MAKE) -C fw BUILD=$(CURDIR)/build/fw

lint:
	$(PYTHON) tools/run_checks.py --build $(BUILD) lint

unit:
	$(PYTHON) tools/run_checks.py --build $(BUILD) unit

refmodel:
	$(PYTHON) tools/run_checks.py --build $(BUILD) refmodel

top-tests:
	$(PYTHON) tools/run_checks.py --build $(BUILD) top

synth: firmware
	$(PYTHON) tools/run_checks.py --build $(BUILD) synth

pack: firmware
	$(PYTHON) tools/run_checks.py --build $(BUILD) synth pack

flash:
	$(PYTHON) tools/run_checks.py --build $(BUILD) flash

mutants:
	$(PYTHON) tools/run_checks.py --build $(BUILD) mutants

# outside continuous integration
model:
	$(MAKE) -C model

pnr: firmware
	$(PYTHON) flow/run_pnr.py --build $(BUILD) --seed $(SEED) $(if $(ROUTER),--router $(ROUTER))

# golden image from $(BUILD), upgrade image from $(BUILD)/upgrade, both on seed $(SEED)
flash-image: firmware
	$(PYTHON) flow/run_pnr.py --build $(BUILD) --seed $(SEED)
	$(PYTHON) flow/run_pnr.py --build $(BUILD)/upgrade --seed $(SEED) --upgrade-image
	$(PYTHON) tools/flash_image.py build --golden-config $(BUILD)/pnr/seed$(SEED)/loge.config \
		--upgrade-config $(BUILD)/upgrade/pnr/seed$(SEED)/loge.config --out-dir $(BUILD)/flash

coverage:
	$(PYTHON) tools/coverage.py --build $(BUILD)/coverage --jobs 2

netlist-smoke:
	$(PYTHON) tools/netlist_smoke.py --build $(BUILD)/netlist

release:
	$(PYTHON) tools/run_checks.py --build $(BUILD) --release firmware lint unit refmodel top synth pack flash mutants
	$(PYTHON) flow/run_pnr.py --build $(BUILD) --seeds 1 2 3 4
	$(PYTHON) tools/coverage.py --build $(BUILD)/coverage --release --jobs 2
	$(PYTHON) tools/netlist_smoke.py --build $(BUILD)/netlist

clean:
	rm -rf $(BUILD)/*
