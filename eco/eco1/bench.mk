# Testbench of ECO 1

ECO1_GOLDEN := $(ECO1_SRC)/tests/cases/fmap_golden.hex

# Golden vectors
# The copy of the release's vectors is replaced by the patched model's, so
# that the patched bench never reads the release's mapping.
eco1-src: $(ECO1_GOLDEN)
$(ECO1_GOLDEN): $(ECO1_SRC)/patched
	cd $(ECO1_SRC) && python3 model/fmap_model.py golden -o tests/cases/fmap_golden.hex
