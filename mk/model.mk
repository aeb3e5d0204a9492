# ============================================================================
# mk/model.mk
# Bit-exact model build, unit tests, cases and image quality
# ============================================================================

MODEL_BUILD := $(BUILD)/model
MODEL_BIN   := $(MODEL_BUILD)/mvbf_model
MODEL_CASES := short_frame_stalls zero_line saturating_line complex_basis axial_lines
MODEL_JOBS  ?= 8

TEST_TARGETS    += model-test
RELEASE_TARGETS += model-iq

.PHONY: model-build model-test model-cases model-iq

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
model-build:
	@mkdir -p $(MODEL_BUILD)
	cmake -S model -B $(MODEL_BUILD) -DCMAKE_BUILD_TYPE=Release > $(MODEL_BUILD)/cmake.log
	cmake --build $(MODEL_BUILD) -j $(MODEL_JOBS) > $(MODEL_BUILD)/build.log 2>&1 || (tail -30 $(MODEL_BUILD)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Unit tests, committed cases and their regeneration
# ----------------------------------------------------------------------------
# The regeneration check must refuse a case folder with one sample changed,
# and the accuracy check on four point-phantom lines must refuse RB at 12 bits
# and a model run with AXIAL off against the averaged reference.
model-test: model-build
	cd $(MODEL_BUILD) && ctest --output-on-failure -j $(MODEL_JOBS) > ctest.log 2>&1 || (cat ctest.log; exit 1)
	@tail -1 $(MODEL_BUILD)/ctest.log
	for c in $(MODEL_CASES); do $(MODEL_BIN) tests/cases/$$c --check || exit 1; done
	python3 tools/gen_cases.py --check --out tests/cases --model $(MODEL_BIN)
	rm -rf $(MODEL_BUILD)/planted && mkdir -p $(MODEL_BUILD)/planted
	cp -r tests/cases/zero_line $(MODEL_BUILD)/planted/
	sed -i '1000s/000/001/' $(MODEL_BUILD)/planted/zero_line/samples.hex
	@if python3 tools/gen_cases.py --check --out $(MODEL_BUILD)/planted --model $(MODEL_BIN) \
	    > $(MODEL_BUILD)/planted/check.log 2>&1; then \
	    echo "model-test: regeneration check accepted a changed sample"; exit 1; \
	fi
	@grep -q "zero_line/samples.hex differs" $(MODEL_BUILD)/planted/check.log
	python3 tools/image_quality.py --model $(MODEL_BIN) --work $(MODEL_BUILD)/iq-lines \
	    --phantoms point --lines 61,62,63,64 --no-sweep > $(MODEL_BUILD)/iq-lines.log 2>&1 \
	    || (cat $(MODEL_BUILD)/iq-lines.log; exit 1)
	@grep "frozen formats" $(MODEL_BUILD)/iq-lines.log
	@if python3 tools/image_quality.py --model $(MODEL_BIN) --work $(MODEL_BUILD)/iq-lines \
	    --phantoms point --lines 61,62,63,64 --widths rb=12 > $(MODEL_BUILD)/iq-planted.log 2>&1; then \
	    echo "model-test: accuracy check accepted RB cut to 12 bits"; exit 1; \
	fi
	@grep -q "error not below -50 dB" $(MODEL_BUILD)/iq-planted.log
	python3 tools/image_quality.py --model $(MODEL_BIN) --work $(MODEL_BUILD)/iq-lines \
	    --phantoms point --lines 61,62,63,64 --no-sweep --axial on --jobs $(MODEL_JOBS) \
	    > $(MODEL_BUILD)/iq-lines-axial.log 2>&1 || (cat $(MODEL_BUILD)/iq-lines-axial.log; exit 1)
	@grep "frozen formats" $(MODEL_BUILD)/iq-lines-axial.log
	@if python3 tools/image_quality.py --model $(MODEL_BIN) --work $(MODEL_BUILD)/iq-lines \
	    --phantoms point --lines 61,62,63,64 --no-sweep --axial on --model-axial off \
	    > $(MODEL_BUILD)/iq-planted-axial.log 2>&1; then \
	    echo "model-test: accuracy check accepted the model with AXIAL off"; exit 1; \
	fi
	@grep -q "error not below -50 dB" $(MODEL_BUILD)/iq-planted-axial.log
	@echo "model-test: unit tests, case check, regeneration and four-line accuracy in both modes passed, planted faults caught"

# Rewrites the committed cases after a deliberate change of the model
model-cases: model-build
	python3 tools/gen_cases.py --out tests/cases --model $(MODEL_BIN)

# ----------------------------------------------------------------------------
# Full frames against the double-precision beamformer
# ----------------------------------------------------------------------------
model-iq: model-build
	python3 tools/image_quality.py --model $(MODEL_BIN) --work $(MODEL_BUILD)/iq --axial both \
	    --jobs $(MODEL_JOBS)
