# ============================================================================
# docs.mk
# Specification checks and pin plan regeneration
# ============================================================================

DOCS_BUILD := $(BUILD)/docs
DOCS_IODB  ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
DOCS_RST   := $(wildcard doc/*.rst) $(wildcard doc/*.inc)

.PHONY: docs-check docs-pins docs-pins-overfill docs-rst docs-rst-planted

docs-check: docs-pins docs-pins-overfill docs-rst docs-rst-planted
	@echo "docs-check: passed"

# Pin plan regenerated and compared
docs-pins:
	mkdir -p $(DOCS_BUILD)
	python3 tools/pinplan.py --iodb $(DOCS_IODB) \
	    --lpf $(DOCS_BUILD)/pins.lpf --tables $(DOCS_BUILD)/pins_tables.inc
	diff -u fpga/constraints/pins.lpf $(DOCS_BUILD)/pins.lpf
	diff -u doc/pins_tables.inc $(DOCS_BUILD)/pins_tables.inc

# One 3.3 V pin too many must stop the generator before it writes anything
docs-pins-overfill:
	rm -rf $(DOCS_BUILD)/overfill
	mkdir -p $(DOCS_BUILD)/overfill
	if python3 tools/pinplan.py --iodb $(DOCS_IODB) --extra-pins 1 \
	    --lpf $(DOCS_BUILD)/overfill/pins.lpf \
	    --tables $(DOCS_BUILD)/overfill/pins_tables.inc \
	    2> $(DOCS_BUILD)/overfill/stderr; then \
	    echo "docs-pins-overfill: generator accepted an overfull bank" >&2; exit 1; fi
	cat $(DOCS_BUILD)/overfill/stderr
	grep -q "overfull" $(DOCS_BUILD)/overfill/stderr
	test ! -e $(DOCS_BUILD)/overfill/pins.lpf
	test ! -e $(DOCS_BUILD)/overfill/pins_tables.inc

# Banners, titles, tables and includes
docs-rst:
	python3 doc/check_rst.py $(DOCS_RST)

# A short underline, a cell in a column margin and a missing image must all
# be caught
docs-rst-planted:
	rm -rf $(DOCS_BUILD)/planted
	mkdir -p $(DOCS_BUILD)/planted/underline $(DOCS_BUILD)/planted/margin $(DOCS_BUILD)/planted/image
	sed '0,/^==========$$/s//=========/' doc/interface.rst \
	    > $(DOCS_BUILD)/planted/underline/interface.rst
	sed 's/^0x0000         ID /0x0000        ID  /' doc/interface.rst \
	    > $(DOCS_BUILD)/planted/margin/interface.rst
	! cmp -s doc/interface.rst $(DOCS_BUILD)/planted/underline/interface.rst
	! cmp -s doc/interface.rst $(DOCS_BUILD)/planted/margin/interface.rst
	if python3 doc/check_rst.py $(DOCS_BUILD)/planted/underline/interface.rst \
	    2> $(DOCS_BUILD)/planted/underline.log; then \
	    echo "docs-rst-planted: short underline not caught" >&2; exit 1; fi
	grep -q "underline shorter" $(DOCS_BUILD)/planted/underline.log
	if python3 doc/check_rst.py $(DOCS_BUILD)/planted/margin/interface.rst \
	    2> $(DOCS_BUILD)/planted/margin.log; then \
	    echo "docs-rst-planted: column margin not caught" >&2; exit 1; fi
	grep -q "column margin" $(DOCS_BUILD)/planted/margin.log
	cp doc/floorplan_placement.png $(DOCS_BUILD)/planted/image/
	sed 's/^\.\. image:: floorplan_placement\.png/.. image:: floorplan_missing.png/' doc/floorplan.rst \
	    > $(DOCS_BUILD)/planted/image/floorplan.rst
	! cmp -s doc/floorplan.rst $(DOCS_BUILD)/planted/image/floorplan.rst
	if python3 doc/check_rst.py $(DOCS_BUILD)/planted/image/floorplan.rst \
	    2> $(DOCS_BUILD)/planted/image.log; then \
	    echo "docs-rst-planted: missing image not caught" >&2; exit 1; fi
	grep -q "missing image floorplan_missing.png" $(DOCS_BUILD)/planted/image.log

TEST_TARGETS += docs-check
