# bench: unit
# args: --only=no-such-case
