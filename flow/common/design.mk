# Build folder, design descriptions and content stamps

BUILD := build
PYTHON ?= python3

# RTL files and include folders of a design description
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_includes = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc", [])))' $(1))

# A stamp file changes only when the content of its inputs or settings does, so make
# redoes a stage on an edit and never on a touched date. Call with files, then settings.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@echo '$(2)' >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:
