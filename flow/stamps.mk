# Content records, so that a target is made again when the content of its scripts, constraints or settings
# changes, and only then; the dates of those files never count, so a new checkout of the same commit leaves a
# returned build folder as it is. A record holds the hash of a target's files and settings from the make that
# last made it. Records are compared while make reads its files, before any recipe runs, so that make -n and
# make --trace tell what a real make would do; each recipe writes its record last, once the target is made.
# Build results that a target reads are its prerequisites by date, as each is written only by its own recipe;
# a result that a record also hashes (a frozen database, the hand-off's sources) counts both ways.

# $(1) files, $(2) settings: the hash line that a record holds
content_hash = $(shell { echo '$(2)'; cat $(1) 2>/dev/null; } | sha1sum)

# $(1) record, $(2) hash, $(3) target: FORCE when the record holds another hash. A target that exists without a
# record is taken as made from the present content and given its record at once, with a note; this serves
# results made before records existed.
content_force = $(shell if [ -f $(1) ]; then [ "$$(cat $(1))" = '$(2)' ] || echo FORCE; \
  elif [ -e $(3) ]; then mkdir -p $(dir $(1)) && echo '$(2)' > $(1) && echo "make: $(3) taken as made from its present sources, record $(1) written" >&2; fi)

# $(1) target, $(2) record, $(3) files, $(4) settings: the target's record and the prerequisite that makes it
# again when its content changed
define content_rule
content_record_of_$(1) := $(2)
content_files_of_$(1) := $(3)
content_settings_of_$(1) := $(4)
$(1): $$(call content_force,$(2),$$(call content_hash,$(3),$(4)),$(1))
endef

# the recipe's last line, with the hash taken once the target is made: $(call content_record,$@)
content_record = @mkdir -p $(dir $(content_record_of_$(1))) && { echo '$(content_settings_of_$(1))'; cat $(content_files_of_$(1)); } \
  | sha1sum > $(content_record_of_$(1))

.PHONY: FORCE
