# RELEASE 1.4
# The top is laid out again from the RTL with the changes of releases 1.1, 1.3 and 1.4, which make
# applies as patches to a copy of the sources in build/v14/tree. The spare stage of release 1.2 then
# puts the spare cells into its free sites, and the slices are those of release 1.2.
V14_DIR := $(BUILD)/v14
V14_TREE := $(V14_DIR)/tree
V14_PATCHES := $(sort $(wildcard eco/1.1/*.patch)) $(sort $(wildcard eco/1.3/*.patch)) \
  $(sort $(wildcard eco/1.4/*.patch))
V14_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv tb/pending model/*.py \
  constraints/*.sdc tests/reset/*.sv design.json))
V14_RTL_FILES = $(RTL_FILES:%=$(V14_TREE)/%)

.PHONY: v14-tree

# PATCHED TREE
# The patches of 1.1 first, then those of 1.3 and 1.4.
v14-tree: $(V14_DIR)/tree.done

$(V14_DIR)/tree.sha: $(V14_PATCHES) $(V14_SOURCES) scripts/eco_design.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(V14_DIR)/tree.done: $(V14_DIR)/tree.sha
	rm -rf $(V14_TREE)
	mkdir -p $(V14_TREE)
	cp --parents $(V14_SOURCES) $(V14_TREE)
	for file in $(V14_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(V14_TREE) < $$file || exit 1; done
	python3 scripts/eco_design.py --design $(V14_TREE)/design.json --tree $(V14_TREE) --out $(V14_DIR)/design.json
	touch $@

$(V14_TREE)/rtl/%.sv: $(V14_DIR)/tree.done
	@test -f $@
