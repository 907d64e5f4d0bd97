include tools/equiv.mk
