# Murphi models of both caches, run with rumur

RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/protocol
THREADS ?= 4
LIMIT ?= 300

# model, name, constants to change, deadlock detection
define generate
	mkdir -p $(BUILD)
	sed -e '' $(3) $(1).m > $(BUILD)/$(2).m
	! cmp -s $(1).m $(BUILD)/$(2).m || test -z "$(strip $(3))"
	$(RUMUR) --colour off --threads $(THREADS) --deadlock-detection $(4) $(BUILD)/$(2).m -o $(BUILD)/$(2).c
	$(CC) -O2 -mcx16 -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
endef

# name
define expect_pass
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1
	grep -q 'No error found' $(BUILD)/$(1).log
	grep -A2 'State Space Explored' $(BUILD)/$(1).log | tail -1
endef

# name, the failure it must report
define expect_fail
	! timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1
	grep -q '$(2)' $(BUILD)/$(1).log
	@echo '$(1) fails as expected: $(2)'
endef

.PHONY: model messages allocate eager broken

model: messages allocate eager broken

no_patch := -e 's/^  VARIANT: 0;/  VARIANT: 1;/'
no_commit := -e 's/^  VARIANT: 0;/  VARIANT: 2;/'
no_write_back := -e 's/^  VARIANT: 0;/  VARIANT: 3;/'
any_victim := -e 's/^  VARIANT: 0;/  VARIANT: 1;/'
two_classes := -e 's/^  LINES: 2;/  LINES: 1;/' -e 's/^  FIRST_CLASSES: 1;/  FIRST_CLASSES: 2;/'
eager := -e 's/^  RELEASE: 1;/  RELEASE: 0;/'
count_only := -e 's/^  RELEASE: 1;/  RELEASE: 2;/'
queue2_safety := -e 's/^  QUEUE_DEPTH: 1;/  QUEUE_DEPTH: 2;/' -e '/^liveness/,$$d'

# Two shapes: one class of two lines, and footprints over two classes of one line.
messages:
	$(call generate,messages,messages_lines,,stuck)
	$(call expect_pass,messages_lines)
	$(call generate,messages,messages_classes,$(two_classes),stuck)
	$(call expect_pass,messages_classes)

# The second cache's release, the first cache's zero test on the count alone, and a wait
# queue of 2 without the liveness pass, which does not end within the limit at that size.
allocate:
	$(call generate,allocate,allocate,,off)
	$(call expect_pass,allocate)
	$(call generate,allocate,allocate_count_only,$(count_only),off)
	$(call expect_pass,allocate_count_only)
	$(call generate,allocate,allocate_queue2,$(queue2_safety),off)
	$(call expect_pass,allocate_queue2)

# The release in the clock of the read, as the plan first gave it
eager:
	$(call generate,messages,messages_lines_eager,$(eager),stuck)
	$(call expect_pass,messages_lines_eager)
	$(call generate,messages,messages_classes_eager,$(two_classes) $(eager),stuck)
	$(call expect_pass,messages_classes_eager)
	$(call generate,allocate,allocate_eager,$(eager),off)
	$(call expect_pass,allocate_eager)

# Each broken variant must fail with its own error, never by timing out.
broken:
	$(call generate,messages,messages_any_victim,$(any_victim),stuck)
	$(call expect_fail,messages_any_victim,victim still waits for its fill)
	$(call generate,allocate,allocate_no_patch,$(no_patch),off)
	$(call expect_fail,allocate_no_patch,invariant "one way a block" failed)
	$(call generate,allocate,allocate_no_commit,$(no_commit),off)
	$(call expect_fail,allocate_no_commit,invariant "count equals references" failed)
	$(call generate,allocate,allocate_no_write_back,$(no_write_back),off)
	$(call expect_fail,allocate_no_write_back,hit on a way that holds another block)
