# Settings that outline.py must reject, read over flow/config.mk: a 1,000 um core, which the placed
# database does not have and which is lower than the bank columns
export PTX_CORE_HEIGHT = 1000
