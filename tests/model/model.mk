# model checks
# header-images runs on release 1.2's patched model and must pass. header-images-bad runs the
# same test on release 1.1's, whose rule leaves the bit-30 images of four CAL_WRITE headers
# well-formed masks, and succeeds only if the test fails there with the line of its case.
MODEL_LOG := $(BUILD)/model
HEADER_IMAGES := $(PYTHON) tests/model/header_images.py
HEADER_IMAGES_CASE := tests/cases/header_images_release_1_1.expect

.PHONY: header-images header-images-bad

header-images: $(HEADER_SRC)/patched.done
	$(HEADER_IMAGES) --model $(HEADER_SRC)/model/dtl_model.py --release 1.2

header-images-bad: $(ECO_SRC)/patched.done
	@mkdir -p $(MODEL_LOG)
	@test -s $(HEADER_IMAGES_CASE) || { echo "FAIL $(HEADER_IMAGES_CASE) is missing or empty"; exit 1; }
	@if $(HEADER_IMAGES) --model $(ECO_SRC)/model/dtl_model.py --release 1.1 > $(MODEL_LOG)/header_images_bad.log 2>&1; then \
	  cat $(MODEL_LOG)/header_images_bad.log; echo "FAIL release 1.1's header rule passed, but must fail"; exit 1; \
	fi
	@grep -xF "$$(cat $(HEADER_IMAGES_CASE))" $(MODEL_LOG)/header_images_bad.log \
	  || { tail -n 20 $(MODEL_LOG)/header_images_bad.log; echo "FAIL without the line of $(HEADER_IMAGES_CASE)"; exit 1; }
