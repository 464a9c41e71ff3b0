# Functional ECO 1: the patched copy of the sources and its builds

ECO_DIR := $(or $(BUILD),build)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(abspath $(ECO_DIR))/build
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := Makefile design.json constraints doc flow model rtl scripts tb tests tools eco

# Copy the sources and apply the patches in order. Only files whose content changed are
# written, so that the content keys of the patched copy's builds hold.
eco-src:
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new
	@tar -cf - $(ECO_COPY) | tar -xf - -C $(ECO_DIR)/src.new
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new

# Run a target of the patched copy with its own build folder: make eco-run ECO_TARGET="bench"
ECO_TARGET ?=

eco-run: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) $(ECO_TARGET)

.PHONY: eco-src eco-run
