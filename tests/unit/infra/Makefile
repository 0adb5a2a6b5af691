# Unit tests of the infrastructure blocks (Verilator)

ROOT   ?= $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/infra
VFLAGS ?= --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
          --x-assign unique --x-initial unique -j 4

RTL    = $(ROOT)/rtl
MODELS = $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram7_64x256.v \
         $(ROOT)/tb/models/fakeram_256x64.v

SOURCES_tb_tap       = $(RTL)/me_sync.sv $(RTL)/me_tap.sv
SOURCES_tb_reg_port  = $(RTL)/me_reg_port.sv
SOURCES_tb_loader    = $(RTL)/me_tile_loader.sv
SOURCES_tb_reset     = $(RTL)/me_sync.sv $(RTL)/me_reset_sync.sv
SOURCES_tb_sram      = $(RTL)/me_sram_256x128.sv $(RTL)/me_sram_64x256.sv \
                       $(RTL)/me_sram_256x64.sv $(MODELS)
SOURCES_tb_mbist     = $(RTL)/me_sync.sv $(RTL)/me_reset_sync.sv $(RTL)/me_tap.sv \
                       $(RTL)/me_mbist.sv $(SOURCES_tb_sram)

BENCHES = tb_tap tb_reg_port tb_loader tb_reset tb_sram tb_mbist
FAULTS  = u_tile0 u_tile1 u_tile2 u_tile3 u_transpose0 u_transpose1 u_transpose2 \
          u_transpose3 u_spectrum0 u_spectrum1 u_spectrum2 u_spectrum3 \
          u_best_errors u_candidates

.PHONY: all build faults clean

all: build
	@passed=0; failed=0; \
	for t in $(BENCHES); do \
	  if $(BUILD)/$$t/sim; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	for f in $(FAULTS); do \
	  if $(BUILD)/tb_mbist/sim +sram_fault=$$f; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

build: $(foreach t,$(BENCHES),$(BUILD)/$(t)/sim)

$(BUILD)/%/sim: %.sv check_tasks.svh tap_tasks.svh $(ROOT)/rtl/*.sv $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -I. --top-module $* --Mdir $(BUILD)/$* -o sim \
	  $(SOURCES_$*) $*.sv > $(BUILD)/$*.log 2>&1 || (cat $(BUILD)/$*.log; false)

clean:
	rm -rf $(BUILD)
