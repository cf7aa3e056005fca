"""CABAC lane reference model"""
