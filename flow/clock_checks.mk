.PHONY: clock-rule eco1-clock-rule revb-clock-rule

# other nets' wires on the adjacent track of every wire of a non-default rule in the final layout; it
# names no layout file as a prerequisite, so that make never rebuilds a layout for it
clock-rule: scripts/clock_rule.py
	python3 scripts/clock_rule.py --def $(FINAL_DIR)/$(TOP).def --tech-lef $(TECH_LEF) \
	  --report $(FINAL_DIR)/clock_rule.rpt

eco1-clock-rule:
	$(MAKE) clock-rule FINAL_DIR=$(ECO1_DIR)/final

revb-clock-rule:
	$(MAKE) clock-rule FINAL_DIR=$(REVB_DIR)/final
