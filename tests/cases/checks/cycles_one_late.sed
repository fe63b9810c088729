# Bad input of scripts/check_cycles.py: one isolated SUM takes one cycle
# more than the model gives.
s/^CYCLES op=SUM n=1 results=1 l=20 lb=10 measured=59 expected=59 task=sum_fill_1$/CYCLES op=SUM n=1 results=1 l=20 lb=10 measured=60 expected=59 task=sum_fill_1/
