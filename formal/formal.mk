# Proofs of the surviving mutants

FORMAL = $(BUILD)/formal
SBY ?= sby

.PHONY: prove-mutants prove-mutants-bad formal-mutants

# Write the mutant copies of the RTL
formal-mutants:
	mkdir -p $(FORMAL)/mutants
	for name in cross_phase shift_lane shift_load cross_stuck rp_valid word_valid; do \
	  $(PYTHON) formal/mutate.py $$name $(FORMAL)/mutants/$$name.sv || exit 1; done

# Prove the sequencer's column order, then each mutant against the original under that order
prove-mutants: formal-mutants
	@status=0; \
	$(SBY) -f -d $(FORMAL)/givens_seq_order formal/givens_seq_order.sby || status=1; \
	for name in shift_lane cross_phase; do \
	  MUTANTS=$(abspath $(FORMAL)/mutants) $(SBY) -f --prefix $(FORMAL)/dot_product formal/dot_product.sby $$name || status=1; \
	done; \
	for name in rp_valid rp_valid_pdr; do \
	  MUTANTS=$(abspath $(FORMAL)/mutants) $(SBY) -f --prefix $(FORMAL)/capture formal/capture.sby $$name || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "prove-mutants: a proof failed or was not decided"; fi; \
	exit $$status

# The same miters on mutants that change an output must fail
prove-mutants-bad: formal-mutants
	@status=0; \
	for job in dot_product:shift_load dot_product:cross_stuck capture:word_valid; do \
	  file=$${job%%:*}; name=$${job#*:}; \
	  echo "prove-mutants: expecting the proof of $$name to fail"; \
	  MUTANTS=$(abspath $(FORMAL)/mutants) $(SBY) -f --prefix $(FORMAL)/$$file formal/$$file.sby $$name; \
	  if grep -q '^FAIL' $(FORMAL)/$${file}_$$name/status; then \
	    echo "prove-mutants: the miter failed on $$name as expected"; \
	  else echo "prove-mutants: the miter did not fail on $$name, which changes an output"; status=1; fi; \
	done; \
	exit $$status
