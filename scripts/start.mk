# START DATABASES OF RELEASE 2.0
# The slice's metal-only fix starts from the databases that release 2.0
# shipped. The working tree holds newer RTL, so they are rebuilt by the release
# commit's own
# Makefile from an extracted copy of that commit, with a build folder of its
# own under the copy. The copy is extracted again only for another commit,
# and its build folder then stays, so that the commit's own content stamps
# decide what is redone.
START_COMMIT := 5892cef0d4b45c700d8638634b59b77abd7c0452
START := $(BUILD)/start-2.0
START_SOURCE := $(START)/source
START_BUILD := $(START_SOURCE)/build

START_SLICE := $(START_BUILD)/afd_slice/final
START_SLICE_VIEWS := $(START_BUILD)/afd_slice/views
START_ECO_SLICE := $(START_BUILD)/eco_950/afd_slice/final
START_ECO_SLICE_VIEWS := $(START_BUILD)/eco_950/afd_slice/views
START_ECO900_SLICE_VIEWS := $(START_BUILD)/eco/afd_slice/views
START_SLICE_PARASITICS := $(START_BUILD)/signoff/afd_slice/parasitics

START_DATABASES := $(START_SLICE) $(START_SLICE_VIEWS) $(START_ECO_SLICE) $(START_ECO_SLICE_VIEWS) $(START_ECO900_SLICE_VIEWS)
START_SPEFS := $(foreach corner,SS TT FF,$(START_SLICE_PARASITICS)/$(corner).spef)

.PHONY: start-source start-slice start-databases start-parasitics start-compare

# BUILD
# Targets of the release commit's Makefile, named relative to its copy.
START_SLICE_TARGETS := build/afd_slice/final/afd_slice.gds
START_BASE_TARGETS := $(START_SLICE_TARGETS) slice-views
START_ECO_TARGETS := eco-slice-950 \
	$(addprefix build/eco/afd_slice/views/,afd_slice.lef afd_slice_SS.lib afd_slice_TT.lib afd_slice_FF.lib)

start-source:
	@git cat-file -e '$(START_COMMIT)^{commit}' 2>/dev/null && git merge-base --is-ancestor $(START_COMMIT) HEAD 2>/dev/null \
		|| { echo "start-databases: commit $(START_COMMIT) is not in the history of this checkout"; exit 1; }

	@if [ "$$(cat $(START)/source.commit 2>/dev/null)" != $(START_COMMIT) ]; then \
		echo "start: extracting $(START_COMMIT) into $(START_SOURCE), $$(date +%T)"; \
		rm -f $(START)/source.commit; \
		mkdir -p $(START_SOURCE); \
		find $(START_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
		git archive --format=tar $(START_COMMIT) | tar -x -m -C $(START_SOURCE); \
		echo $(START_COMMIT) > $(START)/source.commit; \
	fi
	@mkdir -p $(START_BUILD)
	@test ! -L $(START_BUILD) || { echo "start-databases: $(START_BUILD) must be a folder, not a link"; exit 1; }

# The slice's base alone, which the fix of the base and CI need.
start-slice: start-source
	@echo "start: base database of the slice, $$(date +%T)"
	@$(MAKE) --no-print-directory -C $(START_SOURCE) BUILD=build $(START_SLICE_TARGETS)

start-databases: start-source
	@echo "start: base database and views of the slice, $$(date +%T)"
	@$(MAKE) --no-print-directory -C $(START_SOURCE) BUILD=build $(START_BASE_TARGETS)

	@echo "start: base sign-off parasitics of the slice, $$(date +%T)"
	@$(MAKE) --no-print-directory start-parasitics

	@echo "start: ECO database and 900 MHz views of the slice, $$(date +%T)"
	@$(MAKE) --no-print-directory -C $(START_SOURCE) BUILD=build $(START_ECO_TARGETS)
	@echo "start: databases of $(START_COMMIT) in $(START_BUILD), $$(date +%T)"

# BASE PARASITICS
# The rounds read the parasitics of the base sign-off. Its parasitics check
# alone extracts them, into the same files as a whole run, and is rerun only
# when the layout, its abstracts or the configuration change.
START_SIGNOFF_VERSION = $(shell signoff --version 2>/dev/null)

start-parasitics: $(START_SPEFS)

# $(call start_parasitics,CONFIG,INPUTS)
define start_parasitics
$(START)/parasitics/$(1).sha256: FORCE
	@$$(call stamp,$$@,$(2) $(PLATFORM_DIR)/rcx_patterns.rules,$$(START_SIGNOFF_VERSION))

$(foreach corner,SS TT FF,$(START_BUILD)/signoff/$(1)/parasitics/$(corner).spef) &: $(START)/parasitics/$(1).sha256
	@echo "sign-off parasitics of $(1), log in $(START)/parasitics/$(1).log"
	@(cd $(START_SOURCE) && signoff run -j $$(SIGNOFF_CORES) signoff/$(1).toml --only parasitics) > $(START)/parasitics/$(1).log 2>&1 \
		|| { tail -5 $(START)/parasitics/$(1).log; exit 1; }
	@tail -1 $(START)/parasitics/$(1).log
	@ls $(foreach corner,SS TT FF,$(START_BUILD)/signoff/$(1)/parasitics/$(corner).spef) > /dev/null
endef

$(eval $(call start_parasitics,afd_slice,$(START_SLICE)/afd_slice.def \
	$(addprefix $(START_SOURCE)/,signoff/afd_slice.toml signoff/afd_slice.limits.toml signoff/afd_slice_common.toml designs/afd_slice.json)))

# COMPARISON WITH A RELEASE RUN
# Every file of the start databases and every SPEF of the base parasitics
# against the same path under REFERENCE. A file on one side only fails.
START_FOLDERS := $(patsubst $(START_BUILD)/%,%,$(START_DATABASES))
START_SPEF_FOLDERS := $(patsubst $(START_BUILD)/%,%,$(START_SLICE_PARASITICS))

start-compare:
	@test -n "$(REFERENCE)" || { echo "start-compare: name the build folder of a release run with REFERENCE=FOLDER"; exit 1; }
	@test -d "$(REFERENCE)" || { echo "start-compare: no folder $(REFERENCE)"; exit 1; }
	@identical=0; differing=0; missing=0; \
	for folder in $(START_FOLDERS) $(START_SPEF_FOLDERS); do \
		for side in $(START_BUILD) $(REFERENCE); do \
			test -d $$side/$$folder || { echo "missing  $$side/$$folder"; missing=$$((missing + 1)); }; \
		done; \
	done; \
	files=$$( { for side in $(START_BUILD) $(REFERENCE); do \
		(cd $$side && find $(START_FOLDERS) -type f 2>/dev/null; find $(START_SPEF_FOLDERS) -type f -name '*.spef' 2>/dev/null) || true; \
		done; } | sort -u); \
	for file in $$files; do \
		start=$(START_BUILD)/$$file; reference=$(REFERENCE)/$$file; \
		if [ ! -f $$start ]; then echo "missing  $$file (not in $(START_BUILD))"; missing=$$((missing + 1)); \
		elif [ ! -f $$reference ]; then echo "missing  $$file (not in $(REFERENCE))"; missing=$$((missing + 1)); \
		elif cmp -s $$start $$reference; then echo "identical  $$file"; identical=$$((identical + 1)); \
		else \
			differing=$$((differing + 1)); \
			case $$file in \
				*.spef) if diff -q -I '^\*DATE ' $$start $$reference > /dev/null; then \
						echo "differs  $$file (only in its date line)"; \
					else echo "differs  $$file (beyond its date line)"; fi ;; \
				*) echo "differs  $$file" ;; \
			esac; \
		fi; \
	done; \
	echo "start-compare: $$identical identical, $$differing differ, $$missing missing, against $(REFERENCE)"; \
	test $$missing -eq 0

# FILES THAT THE FIX READS
# They are made once for each start commit, before the steps of make signoff
# run side by side, so that no step starts the build again. The slice's base
# comes first and alone, since CI needs no more.
START_SLICE_SCAN_ORDER := $(START_BUILD)/afd_slice/global/scan_chains.txt
START_SLICE_PLACED_DEF := $(START_BUILD)/afd_slice/place/afd_slice.def
START_SLICE_FILES := $(foreach file,odb def v spef sdc gds,$(START_SLICE)/afd_slice.$(file)) \
	$(START_BUILD)/afd_slice/synth/afd_slice.v $(START_SLICE_SCAN_ORDER) $(START_SLICE_PLACED_DEF)
START_FILES := $(foreach file,odb def v spef gds,$(START_ECO_SLICE)/afd_slice.$(file))

$(START)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(START_COMMIT) | cmp -s - $@ || echo $(START_COMMIT) > $@

$(START_SLICE_FILES) &: $(START)/commit.txt
	@$(MAKE) --no-print-directory start-slice
	@touch $(START_SLICE_FILES)

$(START_FILES) &: $(START)/commit.txt $(START_SLICE_FILES)
	@$(MAKE) --no-print-directory start-databases
	@touch $(START_FILES)
