# each unit alone on grades 8 and 7 with four seeds, outside make ci because it takes about half an hour

OOC_JOBS ?= 4
UNIT     ?=

.PHONY: ooc

ooc:
ifeq ($(UNIT),)
	@mkdir -p $(BUILD)/results
	python3 scripts/ooc.py --jobs $(OOC_JOBS) | tee $(BUILD)/results/ooc.txt
else
	python3 scripts/ooc.py --jobs $(OOC_JOBS) $(UNIT)
endif
