# island sites from placed registers
# expected.txt lists each case with its exit status. A good case must also
# match its islands.txt and serve every register, and a refused case must
# fail with the message listed, not for some other reason.
PYTHON ?= python3
SPARE_SITE_CASES = tests/cases/spare_sites

.PHONY: spare-sites-cases

spare-sites-cases: flow/spare_sites.py
	@test -s $(SPARE_SITE_CASES)/expected.txt || { echo "no $(SPARE_SITE_CASES)/expected.txt"; exit 1; }; \
	scratch=$$(mktemp -d) || exit 1; status=0; \
	while read -r name expected message; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  folder=$(SPARE_SITE_CASES)/$$name; \
	  $(PYTHON) flow/spare_sites.py --registers $$folder/registers.txt --blocked $$folder/blocked.txt \
	    --core "$$(cat $$folder/core.txt)" $$(cat $$folder/options.txt 2>/dev/null) \
	    --out $$scratch/$$name.txt > $$scratch/$$name.log 2>&1; result=$$?; \
	  if [ $$result -ne $$expected ]; then echo "$$name: exit $$result, expected $$expected"; status=1; \
	  elif [ $$expected -eq 0 ] && ! grep -v '^#' $$folder/islands.txt | cmp -s - $$scratch/$$name.txt; then \
	    echo "$$name: exit 0, islands differ from $$folder/islands.txt"; status=1; \
	  elif [ $$expected -eq 0 ] && ! grep -q 'every one within' $$scratch/$$name.log; then \
	    echo "$$name: exit 0, a register left unserved"; status=1; \
	  elif [ $$expected -ne 0 ] && ! grep -qF -- "$$message" $$scratch/$$name.log; then \
	    echo "$$name: exit $$result, but not for: $$message"; sed 's/^/  /' $$scratch/$$name.log; status=1; \
	  else echo "$$name: exit $$result as expected"; fi; \
	done < $(SPARE_SITE_CASES)/expected.txt; \
	rm -rf $$scratch; exit $$status
