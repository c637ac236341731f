# ============================================================================
# patched_release.mk
# Patched sources and their synthesis, for every release that patches RTL
# ============================================================================

# A patched release copies the RTL and bench of the release before it,
# applies its own patches in order, and synthesizes each level that it lays
# out again from the copy. Release 1.1 (the partition), release 1.3 (the
# top) and release 1.4 (both levels) use these rules:
#
#     $(eval $(call patched_sources,PREFIX))
#     $(eval $(call patched_synth,PREFIX,LEVEL,FOLDER,FILES))
#
# with these variables set first:
#
#     PREFIX_SRC        folder of the patched copy (rtl/ and tb/)
#     PREFIX_BASE       the rtl and tb folders that are copied
#     PREFIX_PATCHES    patches, applied in this order
#     PREFIX_SRC_STAMP  files whose content, besides the patches, remakes
#                       the copy
#     PREFIX_SRC_AFTER  target made before the copy (empty for none)
#     PREFIX_NAME       stem of the messages
#
# LEVEL is smi_port or gipping_smi, FOLDER the level's folder in the
# release, and FILES the level's RTL in the copy.

define patched_sources
$($(1)_SRC)/src.inputs: FORCE
	@$$(call stamp,$($(1)_PATCHES) $($(1)_SRC_STAMP))

$($(1)_SRC)/src.inputs: $($(1)_SRC_AFTER)

$($(1)_SRC)/done: $($(1)_SRC)/src.inputs
	@rm -rf $($(1)_SRC)/rtl $($(1)_SRC)/tb && cp -r $($(1)_BASE) $($(1)_SRC)/
	@for patch in $($(1)_PATCHES); do \
	    patch -s -d $($(1)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || { echo "$($(1)_NAME): $$$$patch does not apply"; exit 1; }; \
	done
	@touch $$@
endef

define patched_synth
$(3)/synth.inputs: FORCE
	@$$(call synth_stamp,$(2),$(4))

$(3)/synth.inputs: $($(1)_SRC)/done

$(3)/synth.v: $(3)/synth.inputs
	$$(call synthesize,$(2),$(4))
endef
