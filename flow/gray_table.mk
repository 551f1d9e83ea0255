GRAY_RUN ?=
GRAY_TABLE ?= runs/gray_pointers.rst

.PHONY: gray-table

# The table is written whatever gray-report returns, so a failing bus shows in it. The run name
# has no default because the table is committed and must say which run it came from.
gray-table:
	@$(MAKE) --no-print-directory gray-report; status=$$?; \
	python3 scripts/gray_table.py --reports $(REPORTS_DIR) --odb $(ODB) --run '$(GRAY_RUN)' --out $(GRAY_TABLE) || status=1; \
	exit $$status
