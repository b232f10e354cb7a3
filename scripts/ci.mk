# CONTINUOUS INTEGRATION
# Each step prints one line, and the last line counts them.
CI := build/ci

.PHONY: ci ci-model ci-formal ci-xcheck ci-function-top ci-function-band ci-band-place ci-band-early ci-top-early ci-floorplan

CI_STEPS := ci-model ci-formal ci-xcheck ci-function-top ci-function-band ci-band-place ci-band-early ci-top-early ci-floorplan

ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/passed $(CI)/failed
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(CI)/$$step.log 2>&1; then \
	    echo "PASS $$step"; echo $$step >> $(CI)/passed; \
	  else \
	    echo "FAIL $$step (see $(CI)/$$step.log)"; tail -20 $(CI)/$$step.log; echo $$step >> $(CI)/failed; \
	  fi; \
	done
	@echo "$$(cat $(CI)/passed 2>/dev/null | wc -l) passed, $$(cat $(CI)/failed 2>/dev/null | wc -l) failed"
	@test ! -s $(CI)/failed

ci-model:
	python3 model/test_model.py

ci-formal: formal

ci-xcheck:
	scripts/xcheck.sh $(CI)/xcheck

ci-function-top:
	signoff run signoff/brc_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/top_function

ci-function-band:
	signoff run signoff/brc_band.toml --only lock,design,bench,coverage,mutants --out $(CI)/band_function

ci-band-place: band-place

ci-band-early: band-place
	signoff run signoff/brc_band.toml --early $(BAND)/placed.odb --out $(CI)/band_early

# The top's synthesis here reads the placed partition's abstract, so that CI needs no routed partition.
ci-top-early: band-abstract
	@mkdir -p $(CI)/top_synth
	DESIGN=brc_top PARTITION_VIEWS=$(BAND)/brc_band_slow.lib OUTPUT=$(CI)/top_synth/synth.v OUTPUT_DIR=$(CI)/top_synth \
	  RTL_FILES="$(filter-out rtl/brc_band.sv,$(RTL_FILES))" \
	  $(YOSYS) -c flow/synth.tcl -q -l $(CI)/top_synth/synth.log
	signoff run signoff/brc_top.toml --early $(CI)/top_synth/synth.v --out $(CI)/top_early

ci-floorplan: band-place
	DESIGN=brc_band CHECK_INPUT=$(BAND)/placed.odb $(OPENROAD) -log $(CI)/check_floorplan.log scripts/check_floorplan.tcl
