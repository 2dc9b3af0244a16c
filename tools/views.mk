# Layout tool command line for the hand-off views of views.mk

# view script on the final database: script, log
RUN_VIEWS = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); false)
