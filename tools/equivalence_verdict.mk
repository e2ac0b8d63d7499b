# equivalence_differs FOLDER
# True where the check run in FOLDER by equivalence_check found a difference,
# rather than stopping on its set-up or its budget.
equivalence_differs = grep -q 'Verdict: NOT-EQUIVALENT' $(1)/equivalence.log
