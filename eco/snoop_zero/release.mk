# Release 1.1's layout, which the snoop-zero ECO starts from: a committed copy
# of the ECO stage's 6_final.odb, its SDC and its scan chains from the Release
# 1.1 run, and their rebuild by the flow of this tree, whose RTL, constraints
# and scripts of that layout are those of commit 8beca17
MRB_RELEASE_1_1 = $(MRB_ROOT)/eco/release-1.1
MRB_RELEASE_1_1_FILES = 6_final.odb 6_final.sdc scan_chains.txt

# the hand-off views that an ECO's views are compared with, from the make
# handoff of the Release 1.1 run
MRB_RELEASE_1_1_VIEWS = trowel_mrb.lef trowel_mrb_func_ss.lib trowel_mrb_func_ff.lib

# unpacks committed files into a folder and compares their checksums: the
# files, their checksum list, the folder
define release_1_1_unpack
	for file in $(1) ; do \
	  xz -dc $(MRB_RELEASE_1_1)/$$file.xz > $(3)/$$file || exit 1 ; \
	done
	cd $(3) && sha256sum -c $(MRB_RELEASE_1_1)/$(2)
endef

.PHONY: release-1.1 release-1.1-compare release-1.1-pack release-1.1-pack-views

# the whole flow to the ECO layout, about four hours, then the comparison
release-1.1: eco
	$(SUBMAKE) -C $(MRB_ROOT) release-1.1-compare

release-1.1-compare:
	cd $(MRB_ECO_RESULTS) && sha256sum -c $(MRB_RELEASE_1_1)/SHA256SUMS
	for file in $(MRB_RELEASE_1_1_FILES) ; do \
	  xz -dc $(MRB_RELEASE_1_1)/$$file.xz | cmp - $(MRB_ECO_RESULTS)/$$file || exit 1 ; \
	done
	@echo "release-1.1: the rebuilt layout equals the committed copy"

# writes the committed copy from a Release 1.1 layout in the build folder
release-1.1-pack:
	cd $(MRB_ECO_RESULTS) && sha256sum $(MRB_RELEASE_1_1_FILES) > $(MRB_RELEASE_1_1)/SHA256SUMS
	for file in $(MRB_RELEASE_1_1_FILES) ; do \
	  xz -9 -T1 -c $(MRB_ECO_RESULTS)/$$file > $(MRB_RELEASE_1_1)/$$file.xz || exit 1 ; \
	done

release-1.1-pack-views:
	cd $(HANDOFF_OUT) && sha256sum $(MRB_RELEASE_1_1_VIEWS) > $(MRB_RELEASE_1_1)/VIEWS.SHA256SUMS
	for file in $(MRB_RELEASE_1_1_VIEWS) ; do \
	  xz -9 -T1 -c $(HANDOFF_OUT)/$$file > $(MRB_RELEASE_1_1)/$$file.xz || exit 1 ; \
	done
