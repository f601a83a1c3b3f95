# RELEASE 1.1 ECO
# The patches in eco/ are applied to a copy of the released sources under
# build/eco/src. The released tree is never patched, so make still rebuilds
# and signs off release 1.0 from it.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl constraints tb design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

# The copy's design description names the copied RTL, testbench and
# constraints by their paths from the project's root.
$(ECO_SRC)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' \
	    -e 's#"constraints/#"$(ECO_SRC)/constraints/#' $@
	! grep -q -e '"rtl/' -e '"tb/' -e '"constraints/' $@
