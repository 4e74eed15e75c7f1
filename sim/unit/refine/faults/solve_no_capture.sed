# bench: solve
# args: --scenes=0
